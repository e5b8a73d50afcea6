"""Proofs that the sign-off's surviving mutants 1, 2 and 5 change no output of the plane.

Each proof reads the RTL and, where it needs one, a copy with the mutant applied by
mutant_apply.py, and Yosys and ABC decide it. Every proof starts from all zeros, as the sign-off's
own proofs do, and leaves every input free in every step. The equivalence and reset proofs take one global step for
each event, so that clock edges, the asynchronous loads of the synchronizer flops and the clock
gates' latches act as they do in the design. Where a region holds the reset control, its resets are
low in the first step, as at power-up. The credit proofs take one step a cycle, which holds because
every flop that they read is on the rising edge of clk, with the reset rule that the reset proof
gives them.

Only ABC's "Property proved" or an unsatisfiable SAT problem passes. A counterexample and a result
that is still open both fail. The controls are mutants, or a dropped premise, that the region does
show, and each must end in a counterexample.
"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
CELLS = HERE / "xbar_proof_cells.sv"
REGIONS = HERE / "xbar_proof_regions.sv"

RESET = ["xbar_reset_sync.sv", "xbar_reset_pipeline.sv", "xbar_reset_ctrl.sv"]
TILE = ["xbar_clock_gate.sv", "xbar_tile_capture.sv", "xbar_tile_slots.sv", "xbar_tile_storage.sv",
        "xbar_tile_arbiter.sv", "xbar_tile_output.sv", "xbar_tile.sv"]


# CASES
# kind: equivalence (a miter of two copies of a region), sequence (the reset pipeline's rule for
# the credit proofs), invariant (the count of one credit counter stays at 2 or below) or step
# (the credit unit's outputs and next state, with the count of the mutated output at 2 or below).
def cases():
    found = {}
    found["spine"] = dict(kind="equivalence", top="xbar_proof_spine", mutant=["spine_reset"],
                          files=["xbar_scheduler.sv"] + TILE, survivor=5)
    found["spine-control"] = dict(kind="equivalence", top="xbar_proof_spine", mutant=["spine_resets"],
                                  files=["xbar_scheduler.sv"] + TILE, control=True)
    found["reset"] = dict(kind="equivalence", top="xbar_proof_reset", mutant=["reset_clock"], reset_at_start=True,
                          files=RESET + ["xbar_scheduler.sv"] + TILE, survivor=1)
    found["reset-control"] = dict(kind="equivalence", top="xbar_proof_reset", mutant=["reset_bypass"],
                                  reset_at_start=True, files=RESET + ["xbar_scheduler.sv"] + TILE, control=True)
    found["reset-sequence"] = dict(kind="sequence", top="xbar_proof_reset_sequence", files=RESET, survivor=2)
    found["reset-sequence-control"] = dict(kind="sequence", top="xbar_proof_reset_sequence", mutant=["reset_bypass"],
                                           files=RESET, control=True)
    credit_files = ["xbar_scheduler.sv", "xbar_credit_unit.sv"] + TILE
    for output in range(8):
        found[f"count-{output}"] = dict(kind="invariant", top="xbar_proof_credit", parameters={"TILE": output},
                                        files=credit_files, survivor=2)
        found[f"step-{output}"] = dict(kind="step", top="xbar_credit_unit", output=output,
                                       mutant=["credit_step", "--output", str(output)],
                                       files=["xbar_credit_unit.sv"], survivor=2)
    found["count-control"] = dict(kind="invariant", top="xbar_proof_credit", parameters={"TILE": 2},
                                  mutant=["credit_return"], files=credit_files, control=True)
    found["step-control"] = dict(kind="step", top="xbar_credit_unit", output=2, premise=False,
                                 mutant=["credit_step", "--output", "2"], files=["xbar_credit_unit.sv"],
                                 control=True)
    return found


def run(command, log, cwd, timeout):
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def yosys(script, work, name, timeout):
    path = work / f"{name}.ys"
    path.write_text(script)
    status = run(["yosys", "-q", "-l", f"{name}.log", path.name], work / f"{name}.out", work, timeout)
    if status != 0:
        raise RuntimeError(f"yosys {name} exit {status}, see {work / (name + '.log')}")


def elaborate(case, rtl, work, name, timeout):
    sources = [rtl / "xbar_pkg.sv"] + [rtl / file for file in case["files"]] + [CELLS, REGIONS]
    options = " ".join(f"-G {key}={value}" for key, value in case.get("parameters", {}).items())
    yosys(f"""read_slang --top {case['top']} {options} --ignore-assertions --ignore-timing {' '.join(str(s) for s in sources)}
hierarchy -top {case['top']}
proc
flatten
opt_clean
rename {case['top']} {name}
write_rtlil {name}.il
""", work, name, timeout)


def abc(aiger, work, budget, timeout):
    # A short bounded search first, for the counterexamples of the controls. Only the inductive
    # invariant of PDR proves.
    log = work / "bmc.log"
    status = run(["yosys-abc", "-c", f"read_aiger {aiger}; &get; &scorr; &put; bmc3 -F 60 -T 120"], log, work, 200)
    found = re.search(r"^Output \d+ of miter .* was asserted in frame \d+.*$", log.read_text(), re.M)
    if status is not None and found:
        return "counterexample", found.group(0)
    log = work / "abc.log"
    status = run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats; &get; &scorr -F 2; &put; print_stats; pdr -T {budget}"],
                 log, work, timeout)
    text = log.read_text()
    if status is None:
        return "open", "time-out"
    if re.search(r"^Property proved", text, re.M):
        return "proved", re.findall(r"^Property proved.*$", text, re.M)[-1]
    found = re.search(r"^Output \d+ of miter .* was asserted in frame \d+.*$", text, re.M)
    if found:
        return "counterexample", found.group(0)
    return "open", (text.strip().splitlines() or ["no output"])[-1]


def aiger_script(top, global_step=True):
    # Without global steps every flop takes one step a cycle, which holds for a region whose flops
    # are all on the rising edge of clk and have no asynchronous load.
    steps = "clk2fflogic\n" if global_step else "async2sync\n"
    return f"""hierarchy -top {top}
{steps}setundef -init -zero
techmap
opt -fast
dffunmap
setundef -zero
opt_clean
aigmap
write_aiger -zinit proof.aig
"""


def wrap(work, name, module, output, reset_at_start):
    """A top over module with every input free, and its reset inputs low in the first global
    step when reset_at_start, as at power-up."""
    ports = ports_of(work, name, module)
    inputs = [port for port, value in ports.items() if value["direction"] == "input"]
    declarations = "".join(f"  input [{len(ports[port]['bits']) - 1}:0] \\{port} ,\n" for port in inputs)
    resets = [port for port in inputs if re.fullmatch(r"(in_)?(rst_n|presetn)", port)]
    if reset_at_start and not resets:
        raise RuntimeError(f"{module} has no reset input to hold at the start")
    connections = ", ".join(f".\\{port} (\\{port} {' & started' if reset_at_start and port in resets else ''})"
                            for port in inputs)
    (work / "top.v").write_text(
        f"module top (\n{declarations}  output bad\n);\n"
        "  reg started = 1'b0;\n"
        "  always @($global_clock) started <= 1'b1;\n"
        f"  {module} u_design ({connections}, .\\{output} (bad));\n"
        "endmodule\n")


def prove_equivalence(case, rtl, mutated, work, budget):
    elaborate(case, rtl, work, "gold", budget)
    elaborate(case, mutated, work, "gate", budget)
    yosys("read_rtlil gold.il\nread_rtlil gate.il\nmiter -equiv -flatten -ignore_gold_x gold gate miter\n"
          "hierarchy -top miter\nwrite_rtlil miter.il\n", work, "miter", budget)
    wrap(work, "miter", "miter", "trigger", case.get("reset_at_start", False))
    yosys("read_rtlil miter.il\nread_verilog -sv top.v\nhierarchy -top top\nproc\nflatten\n" + aiger_script("top"),
          work, "top", budget)
    return abc("proof.aig", work, budget, budget + 120)


def ports_of(work, name, module):
    yosys(f"read_rtlil {name}.il\nwrite_json {name}.json\n", work, f"{name}_ports", 600)
    return json.loads((work / f"{name}.json").read_text())["modules"][module]["ports"]


def prove_invariant(case, rtl, work, budget):
    elaborate(case, rtl, work, "design", budget)
    ports = ports_of(work, "design", "design")
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    declarations = "".join(f"  input [{len(ports[name]['bits']) - 1}:0] {name},\n" for name in inputs)
    connections = ", ".join(f".{name}({name})" for name in inputs)
    (work / "bound.v").write_text(
        f"module bound (\n{declarations}  output bad\n);\n"
        "  wire [1:0] count;\n"
        "  wire balanced;\n"
        f"  design u_design ({connections}, .count(count), .balanced(balanced));\n"
        "  assign bad = count > 2'd2 || !balanced;\n"
        "endmodule\n")
    yosys("read_rtlil design.il\nread_verilog bound.v\nhierarchy -top bound\nflatten\nopt_clean\nselect -assert-none t:$dlatch t:$aldff t:$adff t:$dffsr\nselect -clear\n"
          + aiger_script("bound", global_step=False), work, "bound", budget)
    return abc("proof.aig", work, budget, budget + 120)


def prove_sequence(case, rtl, work, budget):
    elaborate(case, rtl, work, "design", budget)
    wrap(work, "design", "design", "bad", True)
    yosys("read_rtlil design.il\nread_verilog -sv top.v\nhierarchy -top top\nproc\nflatten\n" + aiger_script("top"),
          work, "top", budget)
    return abc("proof.aig", work, budget, budget + 120)


def prove_step(case, rtl, mutated, work, budget):
    for name, folder in (("gold", rtl), ("gate", mutated)):
        elaborate(case, folder, work, name, budget)
        yosys(f"read_rtlil {name}.il\nexpose -evert-dff\nopt_clean\nwrite_rtlil {name}_cut.il\n", work, f"{name}_cut",
              budget)
    yosys("read_rtlil gold_cut.il\nread_rtlil gate_cut.il\nmiter -equiv -flatten -ignore_gold_x gold gate miter\n"
          "write_json miter.json\n", work, "miter", budget)
    ports = json.loads((work / "miter.json").read_text())["modules"]["miter"]["ports"]
    count = [name for name in ports if re.fullmatch(r"in_count(\.\w+)?", name)]
    if len(count) != 1 or len(ports[count[0]]["bits"]) != 16:
        raise RuntimeError(f"the cut credit unit has no single 16-bit count input: {sorted(ports)}")
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    declarations = "".join(f"  input [{len(ports[name]['bits']) - 1}:0] \\{name} ,\n" for name in inputs)
    connections = ", ".join(f".\\{name} (\\{name} )" for name in inputs)
    low = 2 * case["output"]
    premise = f" && \\{count[0]} [{low + 1}:{low}] <= 2'd2" if case.get("premise", True) else ""
    (work / "step.v").write_text(
        f"module step (\n{declarations}  output bad\n);\n"
        "  wire trigger;\n"
        f"  miter u_miter ({connections}, .trigger(trigger));\n"
        f"  assign bad = trigger{premise};\n"
        "endmodule\n")
    yosys("read_rtlil gold_cut.il\nread_rtlil gate_cut.il\nmiter -equiv -flatten -ignore_gold_x gold gate miter\n"
          "read_verilog step.v\nhierarchy -top step\nflatten\nopt_clean\nselect -assert-none t:$dff t:$dffe t:$sdff\n"
          "select -clear\nsetundef -zero\ntechmap\nopt -fast\naigmap\nwrite_aiger step.aig\n", work, "step", budget)
    log = work / "abc.log"
    status = run(["yosys-abc", "-c", "read_aiger step.aig; print_stats; dsat"], log, work, budget)
    text = log.read_text()
    if status == 0 and re.search(r"^UNSATISFIABLE", text, re.M):
        return "proved", "SAT: bad is 0 for every state and input"
    if status == 0 and re.search(r"^SATISFIABLE", text, re.M):
        return "counterexample", "SAT: a state and input with bad at 1"
    return "open", "no SAT result"


def prove(name, case, rtl, work_root, budget):
    work = work_root / name
    if work.exists():
        subprocess.run(["rm", "-rf", str(work)], check=True)
    work.mkdir(parents=True)
    mutated = rtl
    if "mutant" in case:
        mutated = work / "rtl_mutant"
        status = run([sys.executable, str(HERE / "mutant_apply.py"), *case["mutant"], str(rtl), str(mutated)],
                     work / "mutate.log", work, 60)
        if status != 0:
            return "error", f"mutant_apply.py exit {status}, see {work / 'mutate.log'}"
    start = time.time()
    try:
        if case["kind"] == "equivalence":
            verdict, line = prove_equivalence(case, rtl, mutated, work, budget)
        elif case["kind"] == "invariant":
            verdict, line = prove_invariant(case, mutated, work, budget)
        elif case["kind"] == "sequence":
            verdict, line = prove_sequence(case, mutated, work, budget)
        else:
            verdict, line = prove_step(case, rtl, mutated, work, budget)
    except RuntimeError as error:
        verdict, line = "error", str(error)
    return verdict, f"{line} ({time.time() - start:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--case", action="append", help="default: every case and control")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="seconds a proof")
    options = parser.parse_args()

    known = cases()
    names = options.case or list(known)
    unknown = [name for name in names if name not in known]
    if unknown:
        sys.exit(f"unknown cases: {' '.join(unknown)}")
    rtl = options.rtl.resolve()
    work = options.work.resolve()

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = {name: pool.submit(prove, name, known[name], rtl, work, options.budget) for name in names}
        for name in names:
            verdict, line = jobs[name].result()
            case = known[name]
            wanted = "counterexample" if case.get("control") else "proved"
            good = verdict == wanted
            failed += not good
            label = "control" if case.get("control") else f"mutant {case['survivor']}"
            print(f"{'PASS' if good else 'FAIL'} {name} ({label}): {verdict}, {line}", flush=True)
    print(f"{len(names) - failed} of {len(names)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
