# Written by flow/eco_netlist.tcl (build/xbar_plane_eco/xbar_plane_eco.frozen.toml) and copied here; not edited by hand.
[frozen]
except = [
    "u_control.u_apb_regs.config_disables[0]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[1]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[2]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[3]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[4]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[5]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[6]$_DFFE_PP_",
    "u_control.u_apb_regs.config_disables[7]$_DFFE_PP_",
    "u_control.u_apb_regs.output_disable[0]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[1]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[2]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[3]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[4]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[5]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[6]$_SDFFE_PP0P_",
    "u_control.u_apb_regs.output_disable[7]$_SDFFE_PP0P_",
    "u_control.u_core_regs.output_disable[0]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[1]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[2]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[3]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[4]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[5]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[6]$_DFFE_PP_",
    "u_control.u_core_regs.output_disable[7]$_DFFE_PP_",
    "_23333_",
    "_23334_",
    "_23345_",
    "_23356_",
    "_23367_",
    "_23378_",
    "_23388_",
    "_23389_",
    "_23400_",
    "_23411_",
    "_24162_",
    "_24163_",
    "_24167_",
    "_24176_",
    "_24177_",
    "_24178_",
    "_24179_",
    "_24187_",
    "_24188_",
    "_24195_",
    "_24204_",
    "_24205_",
    "_24206_",
    "_24207_",
    "_24209_",
    "_24210_",
    "_24212_",
    "_24213_",
    "_24281_",
    "_24282_",
    "_24283_",
    "_24288_",
    "_24297_",
    "_24299_",
    "_24300_",
    "_24301_",
    "_24309_",
    "_24310_",
    "_24317_",
    "_24321_",
    "_24322_",
    "_24399_",
    "_24400_",
    "_24404_",
    "_24413_",
    "_24414_",
    "_24415_",
    "_24416_",
    "_24422_",
    "_24423_",
    "_24429_",
    "_24431_",
    "_24432_",
    "_24501_",
    "_24507_",
    "_24508_",
    "_24513_",
    "_24522_",
    "_24524_",
    "_24525_",
    "_24526_",
    "_24533_",
    "_24534_",
    "_24540_",
    "_24544_",
    "_24545_",
    "_24615_",
    "_24616_",
    "_25412_",
    "_25421_",
    "_25423_",
    "_25424_",
    "_25426_",
    "_25434_",
    "_25435_",
    "_25442_",
    "_25445_",
    "_25446_",
    "_25447_",
    "_25519_",
    "_25520_",
    "_25524_",
    "_25533_",
    "_25534_",
    "_25535_",
    "_25538_",
    "_25539_",
    "_25547_",
    "_25554_",
    "_25557_",
    "_25988_",
    "_25991_",
    "_25992_",
    "_25993_",
    "_26069_",
    "_26070_",
    "_26075_",
    "_26084_",
    "_26086_",
    "_26087_",
    "_26088_",
    "_26094_",
    "_26095_",
    "_26101_",
    "_26104_",
    "_26105_",
    "_26176_",
    "_26180_",
    "_26189_",
    "_26190_",
    "_26191_",
    "_26193_",
    "_26202_",
    "_26209_",
    "_26212_",
    "_26213_",
    "_26214_",
    "_26215_",
    "_31192_",
    "_31193_",
    "_31194_",
    "_31195_",
    "_31196_",
    "_31197_",
    "_31198_",
    "_31199_",
    "_31200_",
    "_31201_",
    "_31202_",
    "_31203_",
    "_31204_",
    "_31205_",
    "_31206_",
    "_31207_",
    "_31208_",
    "_31209_",
    "_31210_",
    "_31212_",
    "_31213_",
    "_31214_",
    "_31215_",
    "_31216_",
    "_31217_",
    "_31218_",
    "_31220_",
    "_31221_",
    "_31222_",
    "_31223_",
    "_31225_",
    "_31226_",
    "_31227_",
    "_31228_",
    "_31229_",
    "_31230_",
    "_31232_",
    "_31233_",
    "_31234_",
    "_31235_",
    "_31237_",
    "_31238_",
    "_31239_",
    "_31240_",
    "_31241_",
    "_31242_",
    "_31243_",
    "_31244_",
    "_31245_",
    "_31247_",
    "_31248_",
    "_31249_",
    "_31250_",
    "_31252_",
    "_31253_",
    "_31254_",
    "_31255_",
    "_31256_",
    "_31257_",
    "_31258_",
    "_31259_",
    "_31260_",
    "_31261_",
    "_31262_",
    "_31263_",
    "_31265_",
    "_31266_",
    "_31267_",
    "_31268_",
    "_31269_",
    "_31270_",
    "_31271_",
    "_31272_",
    "_31274_",
    "_31275_",
    "_31276_",
    "_31277_",
    "_31278_",
    "_31279_",
    "_31280_",
    "_31281_",
    "_31282_",
    "_31283_",
    "_31284_",
    "_31285_",
    "_31286_",
    "_31289_",
    "_31290_",
    "_31291_",
    "_31292_",
    "_31293_",
    "_31294_",
    "_31295_",
    "_31296_",
    "_31297_",
    "_31298_",
    "_31299_",
    "_31300_",
    "_31301_",
    "_31302_",
    "_31303_",
    "_31304_",
    "_31305_",
    "_31306_",
    "_31307_",
    "_31308_",
    "_31309_",
    "_31310_",
    "_31311_",
    "_31312_",
    "_31313_",
    "_31314_",
    "_31315_",
    "_31316_",
    "_31318_",
    "_31319_",
    "_31320_",
    "_31321_",
    "_31322_",
    "_31324_",
    "_31325_",
    "_31326_",
    "_31327_",
    "_31328_",
    "_31330_",
    "_31331_",
    "_31332_",
    "_31333_",
    "_31334_",
    "_31336_",
    "_31337_",
    "_31338_",
    "_31339_",
    "_31340_",
    "_31341_",
    "_31342_",
    "_31343_",
    "_31345_",
    "_31346_",
    "_31347_",
    "_31348_",
    "_31349_",
    "_31350_",
    "_31351_",
    "_31352_",
    "_31354_",
    "_31355_",
    "_31356_",
    "_31357_",
    "_31358_",
    "_31359_",
    "_31360_",
    "_31361_",
    "_31363_",
    "_31364_",
    "_31365_",
    "_31366_",
    "_31367_",
    "_31368_",
    "_31369_",
    "_31370_",
    "_31371_",
    "_31372_",
    "_31374_",
    "_31375_",
    "_31376_",
    "_31377_",
    "_31378_",
    "_31379_",
    "_31380_",
    "_31381_",
    "_31382_",
    "_31383_",
    "_31385_",
    "_31386_",
    "_31387_",
    "_31388_",
    "_31389_",
    "_31390_",
    "_31391_",
    "_31392_",
    "_31393_",
    "_31394_",
    "_31395_",
    "_31396_",
    "_31397_",
    "_31398_",
    "_31399_",
    "_31400_",
    "_31401_",
    "_31402_",
    "_31403_",
    "_31404_",
    "_31405_",
    "_31406_",
    "_31407_",
    "_31408_",
    "_31409_",
    "_31410_",
    "_31411_",
    "_31412_",
    "_31414_",
    "_31415_",
    "_31416_",
    "_31417_",
    "_31418_",
    "_31420_",
    "_31421_",
    "_31422_",
    "_31423_",
    "_31424_",
    "_31426_",
    "_31427_",
    "_31428_",
    "_31429_",
    "_31430_",
    "_31432_",
    "_31433_",
    "_31434_",
    "_31435_",
    "_31436_",
    "_31437_",
    "_31439_",
    "_31440_",
    "_31441_",
    "_31442_",
    "_31444_",
    "_31445_",
    "_31446_",
    "_31447_",
    "_31448_",
    "_31450_",
    "_31451_",
    "_31452_",
    "_31453_",
    "_31454_",
    "_31455_",
    "_31456_",
    "_31457_",
    "_31459_",
    "_31460_",
    "_31461_",
    "_31462_",
    "_31463_",
    "_31464_",
    "_31465_",
    "_31466_",
    "_31467_",
    "_31469_",
    "_31470_",
    "_31471_",
    "_31472_",
    "_31473_",
    "_31474_",
    "_31475_",
    "_31476_",
    "_31477_",
    "_31478_",
    "_31480_",
    "_31481_",
    "_31482_",
    "_31483_",
    "_31484_",
    "_31485_",
    "_31486_",
    "_31487_",
    "_31488_",
    "_31489_",
    "_31490_",
    "_31491_",
    "_31492_",
    "_31493_",
    "_31494_",
    "_31495_",
    "_31496_",
    "_31497_",
    "_31498_",
    "_31499_",
    "_31500_",
    "_31501_",
    "_31502_",
    "_31503_",
    "_31505_",
    "_31506_",
    "_31507_",
    "_31508_",
    "_31509_",
    "_31511_",
    "_31512_",
    "_31513_",
    "_31514_",
    "_31515_",
    "_31517_",
    "_31518_",
    "_31519_",
    "_31520_",
    "_31521_",
    "_31523_",
    "_31524_",
    "_31525_",
    "_31526_",
    "_31527_",
    "_31529_",
    "_31530_",
    "_31531_",
    "_31532_",
    "_31533_",
    "_31534_",
    "_31536_",
    "_31537_",
    "_31538_",
    "_31539_",
    "_31541_",
    "_31542_",
    "_31543_",
    "_31544_",
    "_31545_",
    "_31547_",
    "_31548_",
    "_31549_",
    "_31550_",
    "_31551_",
    "_31552_",
    "_31554_",
    "_31555_",
    "_31556_",
    "_31557_",
    "_31558_",
    "_31559_",
    "_31560_",
    "_31561_",
    "_31562_",
    "_31564_",
    "_31565_",
    "_31566_",
    "_31567_",
    "_31572_",
    "_31573_",
    "_31578_",
    "_31579_",
    "_31580_",
    "_31581_",
    "_31582_",
    "_31583_",
    "_31584_",
    "_31585_",
    "_31586_",
    "_31587_",
    "_31588_",
    "_31589_",
    "_31590_",
    "_31591_",
    "_31592_",
    "_31593_",
    "_31594_",
    "_31595_",
    "_31596_",
    "_31597_",
    "_31598_",
    "_31599_",
    "_31600_",
    "_31601_",
    "_31602_",
    "_31603_",
    "_31605_",
    "_31606_",
    "_31607_",
    "_31608_",
    "_31610_",
    "_31611_",
    "_31612_",
    "_31613_",
    "_31614_",
    "_31615_",
    "_31617_",
    "_31618_",
    "_31619_",
    "_31620_",
    "_31622_",
    "_31623_",
    "_31624_",
    "_31625_",
    "_31626_",
    "_31628_",
    "_31629_",
    "_31630_",
    "_31631_",
    "_31632_",
    "_31634_",
    "_31635_",
    "_31636_",
    "_31637_",
    "_31638_",
    "_31640_",
    "_31641_",
    "_31642_",
    "_31643_",
    "_31644_",
    "_31645_",
    "_31646_",
    "_31647_",
    "_31648_",
    "_31650_",
    "_31651_",
    "_31652_",
    "_31653_",
    "_31654_",
    "_31655_",
    "_31656_",
    "_31657_",
    "_31659_",
    "_31660_",
    "_31661_",
    "_31662_",
    "_31663_",
    "_31664_",
    "_31665_",
    "_31666_",
    "_31667_",
    "_31668_",
    "_31669_",
    "_31670_",
    "_31671_",
    "_31674_",
    "_31675_",
    "_31676_",
    "_31677_",
    "_31678_",
    "_31679_",
    "_31680_",
    "_31681_",
    "_31682_",
    "_31683_",
    "_31684_",
    "_31685_",
    "_31686_",
    "_31687_",
    "_31688_",
    "_31689_",
    "_31690_",
    "_31691_",
    "_31692_",
    "_31693_",
    "_31694_",
    "_31695_",
    "_31697_",
    "_31698_",
    "_31699_",
    "_31700_",
    "_31701_",
    "_31703_",
    "_31704_",
    "_31705_",
    "_31706_",
    "_31707_",
    "_31709_",
    "_31710_",
    "_31711_",
    "_31712_",
    "_31713_",
    "_31715_",
    "_31716_",
    "_31717_",
    "_31718_",
    "_31719_",
    "_31721_",
    "_31722_",
    "_31723_",
    "_31724_",
    "_31725_",
    "_31726_",
    "_31728_",
    "_31729_",
    "_31730_",
    "_31731_",
    "_31732_",
    "_31733_",
    "_31734_",
    "_31736_",
    "_31737_",
    "_31738_",
    "_31739_",
    "_31740_",
    "_31741_",
    "_31742_",
    "_31743_",
    "_31744_",
    "_31746_",
    "_31747_",
    "_31748_",
    "_31749_",
    "_31750_",
    "_31751_",
    "_31752_",
    "_31753_",
    "_31755_",
    "_31756_",
    "_31757_",
    "_31758_",
    "_31759_",
    "_31760_",
    "_31761_",
    "_31762_",
    "_31763_",
    "_31764_",
    "_31765_",
    "_31766_",
    "_31767_",
    "_31770_",
    "_31771_",
    "_31772_",
    "_31773_",
    "_31774_",
    "_31775_",
    "_31776_",
    "_31777_",
    "_31778_",
    "_31779_",
    "_31780_",
    "_31781_",
    "_31782_",
    "_31783_",
    "_31784_",
    "_31785_",
    "_31786_",
    "_31787_",
    "_31789_",
    "_31790_",
    "_31791_",
    "_31792_",
    "_31793_",
    "_31794_",
    "_31795_",
    "_31796_",
    "_31797_",
    "_31799_",
    "_31800_",
    "_31801_",
    "_31802_",
    "_31803_",
    "_31805_",
    "_31806_",
    "_31807_",
    "_31808_",
    "_31809_",
    "_31811_",
    "_31812_",
    "_31813_",
    "_31814_",
    "_31815_",
    "_31817_",
    "_31818_",
    "_31819_",
    "_31820_",
    "_31821_",
    "_31822_",
    "_31823_",
    "_31824_",
    "_31826_",
    "_31827_",
    "_31828_",
    "_31829_",
    "_31830_",
    "_31831_",
    "_31832_",
    "_31833_",
    "_31835_",
    "_31836_",
    "_31837_",
    "_31838_",
    "_31839_",
    "_31840_",
    "_31841_",
    "_31842_",
    "_31844_",
    "_31845_",
    "_31846_",
    "_31847_",
    "_31848_",
    "_31849_",
    "_31850_",
    "_31851_",
    "_31852_",
    "_31854_",
    "_31855_",
    "_31856_",
    "_31857_",
    "_31858_",
    "_31859_",
    "_31860_",
    "_31861_",
    "_31862_",
    "_31863_",
    "_31864_",
    "_31867_",
    "_31868_",
    "_31869_",
    "_31870_",
    "_31871_",
    "_31872_",
    "_31873_",
    "_31874_",
    "_31875_",
    "_31876_",
    "_31877_",
    "_31878_",
    "_31879_",
    "_31880_",
    "_31881_",
    "_31882_",
    "_31883_",
    "_31884_",
    "_31886_",
    "_31887_",
    "_31888_",
    "_31889_",
    "_31890_",
    "_31891_",
    "_31892_",
    "_31894_",
    "_31895_",
    "_31896_",
    "_31897_",
    "_31899_",
    "_31900_",
    "_31901_",
    "_31902_",
    "_31903_",
    "_31904_",
    "_31906_",
    "_31907_",
    "_31908_",
    "_31909_",
    "_31911_",
    "_31912_",
    "_31913_",
    "_31914_",
    "_31915_",
    "_31917_",
    "_31918_",
    "_31919_",
    "_31920_",
    "_31921_",
    "_31923_",
    "_31924_",
    "_31925_",
    "_31926_",
    "_31927_",
    "_31929_",
    "_31930_",
    "_31931_",
    "_31932_",
    "_31933_",
    "_31934_",
    "_31935_",
    "_31936_",
    "_31937_",
    "_31939_",
    "_31940_",
    "_31941_",
    "_31942_",
    "_31943_",
    "_31944_",
    "_31945_",
    "_31946_",
    "_31947_",
    "_31949_",
    "_31950_",
    "_31951_",
    "_31952_",
    "_31953_",
    "_31954_",
    "_31955_",
    "_31956_",
    "_31958_",
    "_31959_",
    "_33610_",
    "_33642_",
    "_33644_",
    "_33645_",
    "_33647_",
    "_33648_",
    "_33650_",
    "_33651_",
    "_33652_",
    "_33653_",
    "_33654_",
    "_33655_",
    "_33656_",
    "_33658_",
    "_33659_",
    "_33660_",
    "_33661_",
    "_33662_",
    "_33663_",
    "_33703_",
    "_33705_",
    "_33708_",
    "_33709_",
    "_33710_",
    "_33711_",
    "_33712_",
    "_33713_",
    "_33714_",
    "_33715_",
    "_33716_",
    "_33717_",
    "_33718_",
    "_33720_",
    "_33722_",
    "_33723_",
    "_33724_",
    "_33726_",
    "_33727_",
    "_33728_",
    "_33729_",
    "_33730_",
    "_33731_",
    "_33732_",
    "_33733_",
    "_33734_",
    "_33778_",
    "_33793_",
    "_33794_",
    "_33796_",
    "_33797_",
    "_33798_",
    "_33799_",
    "_33800_",
    "_33801_",
    "_33802_",
    "_33803_",
    "_33804_",
    "_33805_",
    "_33806_",
    "_33807_",
    "_33808_",
    "_33810_",
    "_33811_",
    "_33812_",
    "_33813_",
    "_33814_",
    "_33815_",
    "_33816_",
    "_33817_",
    "_33818_",
    "_33880_",
    "_33881_",
    "_33882_",
    "_33883_",
    "_33884_",
    "_33885_",
    "_33886_",
    "_33887_",
    "_33888_",
    "_33889_",
    "_33890_",
    "_33891_",
    "_33892_",
    "_33893_",
    "_33894_",
    "_33895_",
    "_33897_",
    "_33898_",
    "_33899_",
    "_33900_",
    "_33901_",
    "_33902_",
    "_33903_",
    "_33904_",
    "_33905_",
    "_33906_",
    "_33948_",
    "_33949_",
    "_33951_",
    "_33952_",
    "_33954_",
    "_33956_",
    "_33958_",
    "_33959_",
    "_33960_",
    "_33961_",
    "_33962_",
    "_33964_",
    "_33965_",
    "_33966_",
    "_33967_",
    "_33968_",
    "_33969_",
    "_33970_",
    "_33971_",
    "_33972_",
    "_33991_",
    "_33992_",
    "_33993_",
    "_33994_",
    "_33997_",
    "_33998_",
    "_34000_",
    "_34001_",
    "_34002_",
    "_34004_",
    "_34005_",
    "_34006_",
    "_34007_",
    "_34009_",
    "_34010_",
    "_34011_",
    "_34012_",
    "_34013_",
    "_34014_",
    "_34015_",
    "_34016_",
    "_34017_",
    "_34071_",
    "_34072_",
    "_34073_",
    "_34077_",
    "_34078_",
    "_34084_",
    "_34085_",
    "_34086_",
    "_34087_",
    "_34088_",
    "_34091_",
    "_34092_",
    "_34093_",
    "_34094_",
    "_34095_",
    "_34096_",
    "_34097_",
    "_34098_",
    "_34099_",
    "_34100_",
    "_34101_",
    "_34141_",
    "_34142_",
    "_34143_",
    "_34146_",
    "_34147_",
    "_34149_",
    "_34151_",
    "_34152_",
    "_34154_",
    "_34155_",
    "_34157_",
    "_34158_",
    "_34159_",
    "_34160_",
    "_34161_",
    "_34162_",
    "_34163_",
    "_34164_",
    "_34165_",
    "_34198_",
    "_37729_",
    "_37730_",
    "_37732_",
    "_37733_",
    "_37734_",
    "_37735_",
    "_37736_",
    "_37737_",
    "_37738_",
    "_37739_",
    "_37740_",
    "_37741_",
    "_37742_",
    "_37743_",
    "_37744_",
    "_37745_",
    "_37746_",
    "_37747_",
    "_37748_",
    "_37749_",
    "_37753_",
    "_37754_",
    "_37755_",
    "_37757_",
    "_37758_",
    "_37759_",
    "_37760_",
    "_37761_",
    "_37764_",
    "_37765_",
    "_37766_",
    "_37767_",
    "_37768_",
    "_37769_",
    "_37770_",
    "_37771_",
    "_37772_",
    "_37773_",
    "_37777_",
    "_37778_",
    "_37779_",
    "_37781_",
    "_37782_",
    "_37783_",
    "_37784_",
    "_37785_",
    "_37786_",
    "_37787_",
    "_37790_",
    "_37791_",
    "_37792_",
    "_37793_",
    "_37794_",
    "_37795_",
    "_37796_",
    "_37799_",
    "_37800_",
    "_37801_",
    "_37802_",
    "_37803_",
    "_37805_",
    "_37806_",
    "_37807_",
    "_37808_",
    "_37809_",
    "_37810_",
    "_37811_",
    "_37812_",
    "_37813_",
    "_37814_",
    "_37815_",
    "_37816_",
    "_37817_",
    "_37818_",
    "_37822_",
    "_37823_",
    "_37824_",
    "_37826_",
    "_37827_",
    "_37828_",
    "_37829_",
    "_37830_",
    "_37831_",
    "_37832_",
    "_37833_",
    "_37834_",
    "_37835_",
    "_37836_",
    "_37837_",
    "_37838_",
    "_37839_",
    "_37840_",
    "_37841_",
    "_37842_",
    "_37843_",
    "_37844_",
    "_37845_",
    "_37846_",
    "_37847_",
    "_37848_",
    "_37849_",
    "_37850_",
    "_37851_",
    "_37853_",
    "_37857_",
    "_37858_",
    "_37859_",
    "_37861_",
    "_37862_",
    "_37863_",
    "_37864_",
    "_37865_",
    "_37866_",
    "_37867_",
    "_37868_",
    "_37869_",
    "_37870_",
    "_37871_",
    "_37872_",
    "_37873_",
    "_37874_",
    "_37875_",
    "_37878_",
    "_37879_",
    "_37880_",
    "_37881_",
    "_37883_",
    "_37884_",
    "_37885_",
    "_37886_",
    "_37887_",
    "_37890_",
    "_37891_",
    "_37892_",
    "_37893_",
    "_37894_",
    "_37895_",
    "_37896_",
    "_37897_",
    "_37898_",
    "_38093_",
    "_38095_",
    "_38097_",
    "_38099_",
    "_38101_",
    "_38103_",
    "_38105_",
    "_38107_",
    "_38109_",
    "_38110_",
    "_38112_",
    "_38114_",
    "_38116_",
    "_38117_",
    "_38118_",
    "_38119_",
    "_38120_",
    "_38121_",
    "_38123_",
    "_38124_",
    "_38126_",
    "_38128_",
    "_38130_",
    "_38132_",
    "_40124_",
    "_40125_",
    "_40126_",
    "_40127_",
    "_40128_",
    "_40129_",
    "_40130_",
    "_40132_",
    "_40133_",
    "_40134_",
    "_40135_",
    "_40136_",
    "_40137_",
    "_40138_",
    "_40139_",
    "_40140_",
    "_40141_",
    "_40143_",
    "_40144_",
    "hold21182",
    "hold21183",
    "hold21184",
    "hold21185",
    "hold21186",
    "hold22247",
    "hold22250",
    "hold22251",
    "hold22254",
    "hold22255",
    "hold22256",
    "hold22257",
    "hold22264",
    "hold22268",
    "hold22269",
    "hold22270",
    "hold22271",
    "hold22277",
    "hold22283",
    "hold22287",
    "hold22336",
    "hold22338",
    "hold22342",
    "hold22345",
    "hold22349",
    "hold22355",
    "hold22362",
    "hold22363",
    "hold23258",
    "hold23259",
    "hold23260",
    "hold23261",
    "hold23263",
    "hold23280",
    "hold23286",
    "rebuffer10120",
    "rebuffer10121",
    "rebuffer10122",
    "rebuffer10123",
    "rebuffer10124",
    "rebuffer10125",
    "rebuffer10126",
    "rebuffer10148",
    "rebuffer10149",
    "rebuffer10150",
    "rebuffer10151",
    "rebuffer10179",
    "rebuffer10180",
    "rebuffer10188",
    "rebuffer10189",
    "rebuffer10194",
    "rebuffer10195",
    "rebuffer10196",
    "rebuffer10197",
    "rebuffer10198",
    "rebuffer10199",
    "rebuffer10200",
    "rebuffer10201",
    "rebuffer10202",
    "rebuffer10203",
    "rebuffer10208",
    "rebuffer10209",
    "rebuffer11031",
    "rebuffer11032",
    "rebuffer13518",
    "rebuffer13521",
    "rebuffer13522",
    "rebuffer17049",
    "rebuffer17050",
    "rebuffer17052",
    "rebuffer18509",
    "rebuffer18600",
    "rebuffer18601",
    "rebuffer18603",
    "rebuffer19884",
    "rebuffer19885",
    "rebuffer19886",
    "rebuffer19887",
    "rebuffer19977",
    "rebuffer19979",
    "rebuffer19980",
    "rebuffer20884",
    "rebuffer20890",
    "rebuffer20891",
    "remap18717",
    "remap18722",
    "remap18730",
    "remap18737",
    "remap18738",
    "remap18739",
    "remap18740",
    "remap18744",
    "remap18745",
    "remap18748",
    "remap18749",
    "remap18756",
    "remap18757",
    "remap18758",
    "remap18759",
    "remap18760",
    "remap18763",
    "remap18764",
    "remap18770",
    "remap18771",
    "remap18772",
    "remap18776",
    "remap18777",
    "remap18780",
    "remap18781",
    "remap18783",
    "remap18784",
    "remap18785",
    "remap18802",
    "remap18803",
    "remap18804",
    "remap18822",
    "remap18823",
    "remap18824",
    "remap18842",
    "remap18843",
    "remap18889",
    "remap18890",
    "remap18900",
    "remap18901",
    "remap18906",
    "remap18908",
    "remap18909",
    "remap18910",
    "remap18911",
    "remap18912",
    "remap18913",
    "remap18915",
    "remap19542",
    "remap19543",
    "remap19544",
    "remap19549",
    "remap19550",
    "remap19551",
    "remap19554",
    "remap19560",
    "remap19562",
    "remap19565",
    "remap19566",
    "remap19567",
    "remap19568",
    "remap19569",
    "remap19570",
    "remap19571",
    "remap19572",
    "remap19573",
    "remap19576",
    "remap19577",
    "remap19578",
    "remap19579",
    "remap19580",
    "remap19581",
    "remap19583",
    "remap19584",
    "remap19585",
    "remap19586",
    "remap19587",
    "remap19588",
    "remap19589",
    "remap19590",
    "remap19591",
    "remap19592",
    "remap19594",
    "remap19595",
    "remap19596",
    "remap19598",
    "remap19622",
    "remap19623",
    "remap19624",
    "remap19625",
    "remap19626",
]
