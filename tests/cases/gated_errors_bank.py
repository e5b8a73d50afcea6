# A bad input for the clock gating count: the plane's netlist with the 24
# holding registers of the sticky errors clocked through one clock gate of
# the kit, whose enable is tied high. The count must see those 24 registers
# gated, and the check must then fail against the pending row's figure.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
gate = "ICGx1_ASAP7_75t_R"
register = re.compile(r"(\\u_control\.u_core_regs\.hold_errors\[\d+\]\S*\s*\(\s*\.CLK\()([^()]+)(\))")

text = open(source).read()
matches = list(register.finditer(text))
if not matches:
    sys.exit(f"{source}: no holding register of the sticky errors")
clock_net = matches[0].group(2).strip()
text = register.sub(lambda m: m.group(1) + "gated_errors_bank_clock" + m.group(3), text)
end = text.rindex("endmodule")
text = (text[:end] + "  wire gated_errors_bank_clock;\n"
        f"  {gate} gated_errors_bank_gate (.CLK({clock_net}), .ENA(1'b1), .SE(1'b0), .GCLK(gated_errors_bank_clock));\n"
        + text[end:])
open(target, "w").write(text)
print(f"{len(matches)} holding registers of the sticky errors now take their clock through {gate} from {clock_net}")
