# Written by flow/si_frozen.py (build/xbar_plane_si/xbar_plane_si.frozen.toml) and copied here; not edited by hand.
[frozen]
except = [
    "_23637_",
    "_23640_",
    "_23707_",
    "_23709_",
    "_23771_",
    "_23779_",
    "_23809_",
    "_23840_",
    "_23868_",
    "_23899_",
    "_23911_",
    "_23977_",
    "_23990_",
    "_23992_",
    "_23997_",
    "_24044_",
    "_24047_",
    "rebuffer10009",
    "rebuffer10010",
    "rebuffer10011",
    "rebuffer10013",
    "rebuffer10035",
    "rebuffer10723",
    "rebuffer10728",
    "rebuffer10731",
    "rebuffer10737",
    "rebuffer10769",
    "rebuffer10834",
    "rebuffer10857",
    "rebuffer10864",
    "rebuffer10963",
    "rebuffer12814",
    "rebuffer12819",
    "rebuffer12828",
    "rebuffer12858",
    "rebuffer12887",
    "rebuffer12910",
    "rebuffer12947",
    "rebuffer12964",
    "rebuffer12988",
    "rebuffer12994",
    "rebuffer12996",
    "rebuffer12997",
    "rebuffer13001",
    "rebuffer13002",
    "rebuffer13033",
    "rebuffer13049",
    "rebuffer13076",
    "rebuffer13087",
    "rebuffer13109",
    "rebuffer13209",
    "rebuffer13285",
    "rebuffer13289",
    "rebuffer13290",
    "rebuffer13302",
    "rebuffer13303",
    "rebuffer13304",
    "rebuffer13311",
    "rebuffer13316",
    "rebuffer13319",
    "rebuffer13373",
    "rebuffer13388",
    "rebuffer13452",
    "rebuffer13669",
    "rebuffer13704",
    "rebuffer13732",
    "rebuffer13733",
    "rebuffer13757",
    "rebuffer13766",
    "rebuffer13779",
    "rebuffer13809",
    "rebuffer13817",
    "rebuffer13838",
    "rebuffer13963",
    "rebuffer13984",
    "rebuffer13985",
    "rebuffer13990",
    "rebuffer14002",
    "rebuffer14016",
    "rebuffer14021",
    "rebuffer14022",
    "rebuffer14023",
    "rebuffer14031",
    "rebuffer14032",
    "rebuffer14036",
    "rebuffer14040",
    "rebuffer14048",
    "rebuffer14061",
    "rebuffer14091",
    "rebuffer14093",
    "rebuffer14118",
    "rebuffer14120",
    "rebuffer14150",
    "rebuffer14158",
    "rebuffer14187",
    "rebuffer17085",
    "rebuffer17089",
    "rebuffer17115",
    "rebuffer17118",
    "rebuffer17119",
    "rebuffer17143",
    "rebuffer17250",
    "rebuffer17264",
    "rebuffer17268",
    "rebuffer17272",
    "rebuffer17278",
    "rebuffer17281",
    "rebuffer17306",
    "rebuffer17310",
    "rebuffer17312",
    "rebuffer17321",
    "rebuffer17324",
    "rebuffer17354",
    "rebuffer17366",
    "rebuffer17395",
    "rebuffer17419",
    "rebuffer17426",
    "rebuffer17427",
    "rebuffer17462",
    "rebuffer17505",
    "rebuffer17524",
    "rebuffer17525",
    "rebuffer17549",
    "rebuffer17550",
    "rebuffer17585",
    "rebuffer17586",
    "rebuffer17604",
    "rebuffer17626",
    "rebuffer17652",
    "rebuffer17692",
    "rebuffer17711",
    "rebuffer17765",
    "rebuffer17812",
    "rebuffer17860",
    "rebuffer17866",
    "rebuffer17873",
    "rebuffer17946",
    "rebuffer17970",
    "rebuffer17973",
    "rebuffer18008",
    "rebuffer18020",
    "rebuffer18021",
    "rebuffer18025",
    "rebuffer18036",
    "rebuffer18039",
    "rebuffer18041",
    "rebuffer18046",
    "rebuffer18050",
    "rebuffer18087",
    "rebuffer18089",
    "rebuffer18112",
    "rebuffer18114",
    "rebuffer18117",
    "rebuffer18171",
    "rebuffer18199",
    "rebuffer18204",
    "rebuffer18213",
    "rebuffer18219",
    "rebuffer18220",
    "rebuffer18232",
    "rebuffer18277",
    "rebuffer18282",
    "rebuffer18301",
    "rebuffer18303",
    "rebuffer18304",
    "rebuffer18309",
    "rebuffer18312",
    "rebuffer18314",
    "rebuffer18332",
    "rebuffer18360",
    "rebuffer18531",
    "rebuffer19891",
    "rebuffer19915",
    "rebuffer19935",
    "rebuffer19936",
    "rebuffer19937",
    "rebuffer19984",
    "rebuffer20157",
    "rebuffer20197",
    "rebuffer20212",
    "rebuffer20214",
    "rebuffer20216",
    "rebuffer20220",
    "rebuffer20241",
    "rebuffer20255",
    "rebuffer20273",
    "rebuffer20287",
    "rebuffer20309",
    "rebuffer20322",
    "rebuffer20344",
    "rebuffer20414",
    "rebuffer20435",
    "rebuffer20437",
    "rebuffer20440",
    "rebuffer20443",
    "rebuffer20464",
    "rebuffer20482",
    "rebuffer20483",
    "rebuffer20485",
    "rebuffer20496",
    "rebuffer20497",
    "rebuffer20596",
    "rebuffer20601",
    "rebuffer20617",
    "rebuffer20620",
    "rebuffer20622",
    "rebuffer20628",
    "rebuffer20630",
    "rebuffer20644",
    "rebuffer20680",
    "rebuffer20686",
    "rebuffer20691",
    "rebuffer20692",
    "rebuffer20702",
    "rebuffer20746",
    "rebuffer20747",
    "rebuffer20761",
    "rebuffer20783",
    "rebuffer20803",
    "rebuffer20813",
    "rebuffer20823",
    "rebuffer20824",
    "rebuffer20842",
    "rebuffer21026",
    "rebuffer21027",
    "rebuffer21028",
    "rebuffer21044",
    "rebuffer21046",
    "rebuffer21048",
    "rebuffer21055",
    "rebuffer3686",
    "rebuffer3731",
    "rebuffer3734",
    "rebuffer3740",
    "rebuffer3742",
    "rebuffer3743",
    "rebuffer3745",
    "rebuffer3767",
    "rebuffer3768",
    "rebuffer3793",
    "rebuffer3802",
    "rebuffer3809",
    "rebuffer3828",
    "rebuffer3832",
    "rebuffer3836",
    "rebuffer3843",
    "rebuffer3899",
    "rebuffer3906",
    "rebuffer3910",
    "rebuffer3967",
    "rebuffer4014",
    "rebuffer4048",
    "rebuffer4055",
    "rebuffer4061",
    "rebuffer4062",
    "rebuffer4064",
    "rebuffer4101",
    "rebuffer4103",
    "rebuffer4112",
    "rebuffer4170",
    "rebuffer4202",
    "rebuffer4292",
    "rebuffer4521",
    "rebuffer4557",
    "rebuffer4581",
    "rebuffer4591",
    "rebuffer4592",
    "rebuffer4618",
    "rebuffer4693",
    "rebuffer4697",
    "rebuffer4698",
    "rebuffer4737",
    "rebuffer4746",
    "rebuffer4756",
    "rebuffer4770",
    "rebuffer4775",
    "rebuffer4782",
    "rebuffer4809",
    "rebuffer4810",
    "rebuffer4820",
    "rebuffer4821",
    "rebuffer4846",
    "rebuffer4847",
    "rebuffer4908",
    "rebuffer4919",
    "rebuffer4933",
    "rebuffer4943",
    "rebuffer4956",
    "rebuffer4975",
    "rebuffer4996",
    "rebuffer4998",
    "rebuffer5025",
    "rebuffer5026",
    "rebuffer5028",
    "rebuffer5037",
    "rebuffer5039",
    "rebuffer5041",
    "rebuffer5048",
    "rebuffer5052",
    "rebuffer5060",
    "rebuffer5064",
    "rebuffer5069",
    "rebuffer5087",
    "rebuffer5095",
    "rebuffer5098",
    "rebuffer5103",
    "rebuffer5114",
    "rebuffer5133",
    "rebuffer5135",
    "rebuffer5170",
    "rebuffer5172",
    "rebuffer5177",
    "rebuffer5201",
    "rebuffer5244",
    "rebuffer5255",
    "rebuffer5258",
    "rebuffer5263",
    "rebuffer5271",
    "rebuffer5281",
    "rebuffer5330",
    "rebuffer5345",
    "rebuffer5353",
    "rebuffer5369",
    "rebuffer5413",
    "rebuffer5447",
    "rebuffer5463",
    "rebuffer5466",
    "rebuffer5495",
    "rebuffer5501",
    "rebuffer5503",
    "rebuffer5506",
    "rebuffer5524",
    "rebuffer5549",
    "rebuffer5552",
    "rebuffer5573",
    "rebuffer5574",
    "rebuffer5581",
    "rebuffer5591",
    "rebuffer5609",
    "rebuffer5637",
    "rebuffer5648",
    "rebuffer5657",
    "rebuffer5665",
    "rebuffer5677",
    "rebuffer5679",
    "rebuffer5688",
    "rebuffer5697",
    "rebuffer5707",
    "rebuffer5710",
    "rebuffer5711",
    "rebuffer5713",
    "rebuffer5714",
    "rebuffer5731",
    "rebuffer5735",
    "rebuffer5769",
    "rebuffer5786",
    "rebuffer5788",
    "rebuffer5795",
    "rebuffer5809",
    "rebuffer5813",
    "rebuffer5818",
    "rebuffer5822",
    "rebuffer5843",
    "rebuffer5862",
    "rebuffer5865",
    "rebuffer5866",
    "rebuffer5875",
    "rebuffer5877",
    "rebuffer5901",
    "rebuffer5905",
    "rebuffer5944",
    "rebuffer5945",
    "rebuffer5947",
    "rebuffer5948",
    "rebuffer5986",
    "rebuffer5992",
    "rebuffer5993",
    "rebuffer5994",
    "rebuffer5995",
    "rebuffer6017",
    "rebuffer6018",
    "rebuffer6039",
    "rebuffer6069",
    "rebuffer6095",
    "rebuffer6101",
    "rebuffer6109",
    "rebuffer6161",
    "rebuffer6164",
    "rebuffer6165",
    "rebuffer6166",
    "rebuffer6175",
    "rebuffer6178",
    "rebuffer6186",
    "rebuffer6196",
    "rebuffer6210",
    "rebuffer6211",
    "rebuffer6221",
    "rebuffer6224",
    "rebuffer6249",
    "rebuffer6256",
    "rebuffer6261",
    "rebuffer6270",
    "rebuffer6280",
    "rebuffer6286",
    "rebuffer6287",
    "rebuffer6375",
    "rebuffer6388",
    "rebuffer6513",
    "rebuffer6578",
    "rebuffer6619",
    "rebuffer6660",
    "rebuffer6664",
    "rebuffer6667",
    "rebuffer6719",
    "rebuffer6724",
    "rebuffer7056",
    "rebuffer7092",
    "rebuffer7296",
    "rebuffer7367",
    "rebuffer7372",
    "rebuffer7375",
    "rebuffer7487",
    "rebuffer7492",
    "rebuffer7586",
    "rebuffer7616",
    "rebuffer7623",
    "rebuffer7657",
    "rebuffer7673",
    "rebuffer7676",
    "rebuffer7681",
    "rebuffer7690",
    "rebuffer7700",
    "rebuffer7711",
    "rebuffer7735",
    "rebuffer7736",
    "rebuffer7737",
    "rebuffer7738",
    "rebuffer7748",
    "rebuffer7757",
    "rebuffer7760",
    "rebuffer7771",
    "rebuffer7781",
    "rebuffer7786",
    "rebuffer7790",
    "rebuffer7797",
    "rebuffer7807",
    "rebuffer7821",
    "rebuffer7830",
    "rebuffer7848",
    "rebuffer7861",
    "rebuffer7869",
    "rebuffer7874",
    "rebuffer7879",
    "rebuffer7881",
    "rebuffer7907",
    "rebuffer7908",
    "rebuffer7910",
    "rebuffer7911",
    "rebuffer7912",
    "rebuffer7951",
    "rebuffer7952",
    "rebuffer7953",
    "rebuffer7963",
    "rebuffer7966",
    "rebuffer7967",
    "rebuffer7973",
    "rebuffer7976",
    "rebuffer7979",
    "rebuffer7981",
    "rebuffer7982",
    "rebuffer8000",
    "rebuffer8003",
    "rebuffer8014",
    "rebuffer8015",
    "rebuffer8039",
    "rebuffer8045",
    "rebuffer8047",
    "rebuffer8053",
    "rebuffer8055",
    "rebuffer8056",
    "rebuffer8061",
    "rebuffer8078",
    "rebuffer8079",
    "rebuffer8080",
    "rebuffer8093",
    "rebuffer8094",
    "rebuffer8096",
    "rebuffer8102",
    "rebuffer8103",
    "rebuffer8104",
    "rebuffer8105",
    "rebuffer8109",
    "rebuffer8115",
    "rebuffer8128",
    "rebuffer8144",
    "rebuffer8146",
    "rebuffer8150",
    "rebuffer8162",
    "rebuffer8163",
    "rebuffer8168",
    "rebuffer8171",
    "rebuffer8175",
    "rebuffer8185",
    "rebuffer8197",
    "rebuffer8198",
    "rebuffer8200",
    "rebuffer8202",
    "rebuffer8203",
    "rebuffer8204",
    "rebuffer8214",
    "rebuffer8221",
    "rebuffer8223",
    "rebuffer8229",
    "rebuffer8233",
    "rebuffer8245",
    "rebuffer8267",
    "rebuffer8276",
    "rebuffer8289",
    "rebuffer8336",
    "rebuffer8338",
    "rebuffer8340",
    "rebuffer8357",
    "rebuffer8387",
    "rebuffer8411",
    "rebuffer8413",
    "rebuffer8457",
    "rebuffer8458",
    "rebuffer8467",
    "rebuffer8483",
    "rebuffer8485",
    "rebuffer8508",
    "rebuffer8515",
    "rebuffer8540",
    "rebuffer8549",
    "rebuffer8566",
    "rebuffer8627",
    "rebuffer8640",
    "rebuffer8652",
    "rebuffer8654",
    "rebuffer8730",
    "rebuffer8733",
    "rebuffer8741",
    "rebuffer8742",
    "rebuffer8748",
    "rebuffer8757",
    "rebuffer8807",
    "rebuffer8816",
    "rebuffer8827",
    "rebuffer8837",
    "rebuffer8843",
    "rebuffer8854",
    "rebuffer8875",
    "rebuffer8876",
    "rebuffer8877",
    "rebuffer8902",
    "rebuffer8939",
    "rebuffer8942",
    "rebuffer8947",
    "rebuffer8996",
    "rebuffer8997",
    "rebuffer8998",
    "rebuffer9014",
    "rebuffer9017",
    "rebuffer9034",
    "rebuffer9068",
    "rebuffer9073",
    "rebuffer9078",
    "rebuffer9085",
    "rebuffer9120",
    "rebuffer9123",
    "rebuffer9172",
    "rebuffer9184",
    "rebuffer9195",
    "rebuffer9198",
    "rebuffer9204",
    "rebuffer9211",
    "rebuffer9218",
    "rebuffer9234",
    "rebuffer9280",
    "rebuffer9291",
    "rebuffer9294",
    "rebuffer9301",
    "rebuffer9330",
    "rebuffer9339",
    "rebuffer9345",
    "rebuffer9352",
    "rebuffer9374",
    "rebuffer9385",
    "rebuffer9397",
    "rebuffer9399",
    "rebuffer9402",
    "rebuffer9409",
    "rebuffer9417",
    "rebuffer9434",
    "rebuffer9492",
    "rebuffer9498",
    "rebuffer9508",
    "rebuffer9513",
    "rebuffer9517",
    "rebuffer9544",
    "rebuffer9551",
    "rebuffer9554",
    "rebuffer9573",
    "rebuffer9576",
    "rebuffer9585",
    "rebuffer9602",
    "rebuffer9611",
    "rebuffer9612",
    "rebuffer9616",
    "rebuffer9630",
    "rebuffer9667",
    "rebuffer9669",
    "rebuffer9673",
    "rebuffer9680",
    "rebuffer9681",
    "rebuffer9726",
    "rebuffer9744",
    "rebuffer9746",
    "rebuffer9770",
    "rebuffer9775",
    "rebuffer9806",
    "rebuffer9884",
    "rebuffer9890",
    "rebuffer9892",
    "rebuffer9894",
    "rebuffer9919",
    "rebuffer9921",
    "rebuffer9925",
    "rebuffer9937",
    "rebuffer9979",
    "rebuffer9980",
    "rebuffer9981",
]
