"""Copy an RTL folder and apply one of the sign-off's surviving mutants to the copy by hand.

Every edit must match its text exactly once, so that a change to the RTL stops the copy instead of
leaving it unmutated. A mutant that the sign-off names on one instance gets a parameter, which is set
by default, so that a proof that instantiates the module alone sees the mutant, and the plane sets it
for that instance only.
"""

import argparse
import pathlib
import shutil
import sys


def edit(folder, name, old, new):
    path = folder / name
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"{path}: the text to mutate occurs {count} times, expected once:\n{old}")
    path.write_text(text.replace(old, new))


def add_parameter(folder, name, module, parameters):
    edit(folder, name, f"module {module}\n  import xbar_pkg::*;\n(",
         f"module {module}\n  import xbar_pkg::*;\n#(\n{parameters}\n) (")


# RESET PIPELINE COPY 3 ON THE INVERTED CLOCK
# xbar_reset_pipeline.sv:25, u_reset_ctrl.u_core_pipeline.g_copy[3].u_copy
def reset_clock(folder, options):
    edit(folder, "xbar_reset_pipeline.sv",
         "    DFFASRHQNx1_ASAP7_75t_R u_copy (\n      .CLK    (clk),",
         "    DFFASRHQNx1_ASAP7_75t_R u_copy (\n      .CLK    (copy == 3 ? !clk : clk),")


# BIT 0 OF THE THIRD 'granted + 1' STUCK AT 1
# xbar_credit_unit.sv:69, g_group[1].u_credit_unit, the add of step 2 for one output. Yosys
# unrolls the loop, and the only add of three bits is the one after two steps.
def credit_step(folder, options):
    add_parameter(folder, "xbar_credit_unit.sv", "xbar_credit_unit",
                  "  parameter bit MUTANT = 1'b1,\n"
                  f"  parameter int MUTANT_OUTPUT = {options.output}")
    edit(folder, "xbar_credit_unit.sv",
         "          granted = granted + 1;\n",
         "          granted = (MUTANT && o == MUTANT_OUTPUT && step == 2) ? ((granted + 1) | 1) : granted + 1;\n")
    edit(folder, "xbar_plane.sv",
         "    xbar_credit_unit u_credit_unit (",
         "    xbar_credit_unit #(.MUTANT(g == 1)) u_credit_unit (")


# RESET OF INPUT 4'S SPINE VALID LOST
# xbar_scheduler.sv:175, rst_n stuck at 1 in the logic of g_input[4].u_scheduler.sp_valid
def spine_reset(folder, options):
    add_parameter(folder, "xbar_scheduler.sv", "xbar_scheduler", "  parameter bit MUTANT = 1'b1")
    edit(folder, "xbar_scheduler.sv",
         "      sp_valid <= 1'b0;\n      sp_soc <= 1'b0;\n    end else begin",
         "      sp_valid <= MUTANT ? fetch_valid : 1'b0;\n      sp_soc <= 1'b0;\n    end else begin")
    edit(folder, "xbar_plane.sv",
         "    xbar_scheduler u_scheduler (",
         "    xbar_scheduler #(.MUTANT(i == 4)) u_scheduler (")


# BIT 27 OF INPUT 6'S DROP COUNTER STUCK AT 0
# xbar_core_regs.sv:114, u_control.u_core_regs.dropped[219]. The register is cleared after every
# update, which is the same as its output stuck at 0 from the first edge on.
def drop_bit(folder, options):
    edit(folder, "xbar_core_regs.sv",
         "        if (cell_sent[port]) begin\n"
         "          sent[port] <= sent[port] + 1'b1;\n"
         "        end\n"
         "      end\n"
         "    end\n",
         "        if (cell_sent[port]) begin\n"
         "          sent[port] <= sent[port] + 1'b1;\n"
         "        end\n"
         "      end\n"
         "    end\n"
         f"    dropped[{options.port}][{options.bit}] <= 1'b0;\n")


# NEGATIVE CONTROLS
# Mutants that the regions of the proofs do show, for the proofs to fail on.
def spine_resets(folder, options):
    add_parameter(folder, "xbar_scheduler.sv", "xbar_scheduler", "  parameter bit MUTANT = 1'b1")
    edit(folder, "xbar_scheduler.sv",
         "      sp_valid <= 1'b0;\n      sp_soc <= 1'b0;\n    end else begin",
         "      sp_valid <= MUTANT ? fetch_valid : 1'b0;\n      sp_soc <= MUTANT ? fetch_soc : 1'b0;\n    end else begin")
    edit(folder, "xbar_plane.sv",
         "    xbar_scheduler u_scheduler (",
         "    xbar_scheduler #(.MUTANT(i == 4)) u_scheduler (")


def reset_bypass(folder, options):
    edit(folder, "xbar_reset_pipeline.sv",
         "      .D      (shared_n),\n      .RESETN (1'b1),\n      .SETN   (async_rst_n),",
         "      .D      (copy == 3 ? !rst_n_in : shared_n),\n      .RESETN (1'b1),\n      .SETN   (copy == 3 ? 1'b1 : async_rst_n),")


def credit_return(folder, options):
    edit(folder, "xbar_credit_unit.sv",
         "      count_next[o] = count[o] + XP_COUNT_W'(returned[o]) - taken[o];",
         "      count_next[o] = count[o] + XP_COUNT_W'(returned[o] || (o == 2 && count[o] == '0)) - taken[o];")


MUTANTS = {
    "reset_clock": reset_clock,
    "credit_step": credit_step,
    "spine_reset": spine_reset,
    "drop_bit": drop_bit,
    "spine_resets": spine_resets,
    "reset_bypass": reset_bypass,
    "credit_return": credit_return,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--output", type=int, default=2)
    parser.add_argument("--port", type=int, default=6)
    parser.add_argument("--bit", type=int, default=27)
    options = parser.parse_args()

    if options.target.exists():
        shutil.rmtree(options.target)
    shutil.copytree(options.source, options.target)
    MUTANTS[options.mutant](options.target, options)


if __name__ == "__main__":
    main()
