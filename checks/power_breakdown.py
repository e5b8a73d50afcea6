import argparse
import os
import shlex
import subprocess
import sys
import textwrap
import time
import tomllib

GROUPS = (("clock_tree", "clock tree"), ("registers", "registers"), ("clock_gates", "clock gates"),
          ("logic", "logic"), ("repeaters", "repeaters"), ("hold_buffers", "hold buffers"),
          ("taps_fill", "taps and fill"))
LEVELS = ("top", "tiles")
ACTIVITY_SCOPE = "xbar_tb/dut"
SAME_RUN_MW = 0.001              # the power-ratio report's last digit
# The tool sums the design total in single precision, which strays from the
# cells' own sum by about 0.01 %.
SUM_TOLERANCE = 5e-4


class CheckError(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    if "cell_mw" not in figures:
        raise CheckError(f"{path}: no cell_mw")
    return figures


def sram_estimate(path, master):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    value = data.get("power", {}).get("macro_mw", {}).get(master)
    if value is None:
        raise CheckError(f"{path}: no power.macro_mw.{master}")
    return float(value)


def read_groups(path):
    groups = {}
    totals = srams = pins = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if words[:1] == ["group"] and len(words) == 8 and words[1] in LEVELS and words[2] in dict(GROUPS):
                    groups[(words[1], words[2])] = [int(words[3])] + [float(value) for value in words[4:]]
                elif words[:1] == ["cells"] and len(words) == 5:
                    totals = [float(value) for value in words[1:]]
                elif words[:1] == ["srams"] and len(words) == 3:
                    srams = (int(words[1]), float(words[2]))
                elif words[:1] == ["pins"] and len(words) == 3:
                    pins = (int(words[1]), int(words[2]))
                else:
                    raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    missing = [f"{level} {group}" for level in LEVELS for group, _ in GROUPS if (level, group) not in groups]
    if missing or totals is None or srams is None or pins is None:
        raise CheckError(f"{path}: incomplete, {', '.join(missing) or 'totals'} missing")
    return groups, totals, srams, pins


def start_session(arguments, workload, inputs):
    figures = os.path.join(arguments.work, f"{workload}.groups.txt")
    log_path = os.path.join(arguments.work, f"{workload}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, SETTINGS=arguments.settings, PLANE_NETLIST=inputs["plane_netlist"],
                       TILE_NETLIST=inputs["tile_netlist"], PLANE_SPEF=inputs["plane_spef"],
                       TILE_SPEF=inputs["tile_spef"], ACTIVITY=inputs[f"{workload}_activity"],
                       ACTIVITY_SCOPE=ACTIVITY_SCOPE, FIGURES=figures)
    log = open(log_path, "w")
    process = subprocess.Popen(shlex.split(arguments.session) + [arguments.script], stdout=log,
                               stderr=subprocess.STDOUT, env=environment)
    return workload, process, log, log_path, figures, time.monotonic()


def finish_session(arguments, session):
    workload, process, log, log_path, figures, start = session
    try:
        status = process.wait(timeout=max(1.0, arguments.timeout - (time.monotonic() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{workload}: the power session took over {arguments.timeout:.0f} s ({log_path})")
    finally:
        log.close()
    if status != 0 or not os.path.isfile(figures):
        raise CheckError(f"{workload}: the power session failed (exit {status}, {log_path})")
    return figures, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Power of the final plane by cell group and level")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--power-dir", required=True, help="folder of a power-ratio run")
    parser.add_argument("--workloads", nargs=2, default=["sustained", "virus"], metavar=("SUSTAINED", "VIRUS"))
    parser.add_argument("--limits", required=True, help="the plane's limits file, for the SRAM estimate")
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("--session", required=True, help="OpenROAD command")
    parser.add_argument("--script", required=True)
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    table = []
    failed = False
    start = time.monotonic()
    try:
        folder = os.path.join(arguments.power_dir, "inputs")
        inputs = {"plane_netlist": os.path.join(folder, "6_1_finish.v"),
                  "plane_spef": os.path.join(folder, "6_1_finish.spef"),
                  "tile_netlist": os.path.join(folder, "xbar_tile.v"),
                  "tile_spef": os.path.join(folder, "xbar_tile.typical.spef")}
        measured = {}
        for workload in arguments.workloads:
            run = os.path.join(arguments.power_dir, "ratio", workload)
            inputs[f"{workload}_activity"] = os.path.join(run, "pins.saif")
            measured[workload] = os.path.join(run, "figures.txt")
        for path in list(inputs.values()) + list(measured.values()) + [arguments.settings, arguments.limits,
                                                                       arguments.script]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        ratio_mw = {workload: read_figures(path)["cell_mw"] for workload, path in measured.items()}
        sram_mw = sram_estimate(arguments.limits, arguments.sram_master)
        os.makedirs(arguments.work, exist_ok=True)

        # SESSIONS
        # The two workloads run side by side, as in the power-ratio check.
        sessions = [start_session(arguments, workload, inputs) for workload in arguments.workloads]
        results = {}
        errors = []
        for session in sessions:
            try:
                path, seconds = finish_session(arguments, session)
                results[session[0]] = read_groups(path)
                lines.append(f"INFO {session[0]}: power session {seconds:.0f} s")
            except (CheckError, OSError) as error:
                errors.append(str(error))
        if errors:
            raise CheckError("; ".join(errors))

        # SUMS
        # The session must read the same design total as the power-ratio run,
        # and the groups must add up to it.
        for workload in arguments.workloads:
            groups, totals, srams, pins = results[workload]
            summed = sum(groups[(level, group)][4] for level in LEVELS for group, _ in GROUPS)
            if abs(totals[3] - ratio_mw[workload]) > SAME_RUN_MW:
                raise CheckError(f"{workload}: the session reads {totals[3]:.4f} mW of standard cells, the "
                                 f"power-ratio run {ratio_mw[workload]:.4f} mW ({measured[workload]})")
            if abs(summed - ratio_mw[workload]) > SUM_TOLERANCE * ratio_mw[workload]:
                raise CheckError(f"{workload}: the groups sum to {summed:.4f} mW, the power-ratio run measured "
                                 f"{ratio_mw[workload]:.4f} mW, {100 * SUM_TOLERANCE:g} % allowed")
            if not srams[0]:
                raise CheckError(f"{workload}: no {arguments.sram_master} in the netlist")
            lines.append(f"INFO {workload}: groups sum to {summed:.4f} mW, the power-ratio run's figure is "
                         f"{ratio_mw[workload]:.4f} mW ({100 * (summed / ratio_mw[workload] - 1):+.3f} %); "
                         f"activity on {pins[0]} pins, {pins[1]} without")

        # TABLE
        sustained, virus = arguments.workloads
        count = results[sustained][2][0]
        width = 7
        table = [
            "Standard-cell power of the final plane by group and level, TT, 0.70 V, 25 C, extracted wires, "
            f"activity of the power-ratio run in {arguments.power_dir}",
            "",
            f"{'':<16} {'cells':>{2 * width + 1}}  {sustained + ' mW':>{3 * width + 2}}  "
            f"{virus + ' mW':>{3 * width + 2}}  {'ratio':>6}",
            f"{'group':<16} " + " ".join(f"{name:>{width}}" for name in ("top", "tiles")) + "  "
            + "  ".join(" ".join(f"{name:>{width}}" for name in ("top", "tiles", "plane")) for _ in range(2))
            + f"  {'plane':>6}",
        ]

        def row(label, cells, values):
            plane = {workload: values[workload][0] + values[workload][1] for workload in values}
            ratio = f"{plane[virus] / plane[sustained]:>6.3f}" if plane[sustained] > 0 else f"{'-':>6}"
            cell_text = " ".join(f"{value:>{width}}" for value in cells)
            power_text = "  ".join(" ".join(f"{value:>{width}.3f}" for value in (*values[workload], plane[workload]))
                                   for workload in arguments.workloads)
            return f"{label:<16} {cell_text}  {power_text}  {ratio}"

        for group, label in GROUPS:
            cells = [f"{results[sustained][0][(level, group)][0]:,}" for level in LEVELS]
            values = {workload: [results[workload][0][(level, group)][4] for level in LEVELS]
                      for workload in arguments.workloads}
            table.append(row(label, cells, values))
        values = {workload: [sum(results[workload][0][(level, group)][4] for group, _ in GROUPS) for level in LEVELS]
                  for workload in arguments.workloads}
        cells = [f"{sum(results[sustained][0][(level, group)][0] for group, _ in GROUPS):,}" for level in LEVELS]
        table.append(row("standard cells", cells, values))
        figure = " ".join(f"{'':>{width}}" for _ in range(2))
        table.append(f"{'power-ratio run':<16} {'':>{2 * width + 1}}  " + "  ".join(
            f"{figure} {ratio_mw[workload]:>{width}.3f}" for workload in arguments.workloads)
            + f"  {ratio_mw[virus] / ratio_mw[sustained]:>6.3f}")
        estimate = {workload: [count * sram_mw, 0.0] for workload in arguments.workloads}
        table.append(row("SRAM estimate", [f"{count:,}", "0"], estimate))
        table.append(row("plane", ["", ""], {workload: [values[workload][0] + estimate[workload][0],
                                                         values[workload][1]] for workload in arguments.workloads}))
        models = sorted({f"{results[workload][2][1]:.3f}" for workload in arguments.workloads})
        notes = [
            f"Each SRAM is counted at the estimate of {sram_mw:g} mW from {arguments.limits}, and the model's own "
            f"figure ({' and '.join(models)} mW) is in no row.",
            "The clock tree, hold buffers and repeaters go by the names that the layout steps give them, and the "
            "repeaters hold every other repair cell. Registers, clock gates and logic are the other cells by "
            "type. Taps and fill have no Liberty view and draw nothing here, and the top's netlist leaves them "
            "out.",
            "The groups are summed cell by cell. The power-ratio run's figure is the tool's own design total, "
            f"summed in single precision, and the two may differ by {100 * SUM_TOLERANCE:g} %.",
        ]
        table.append("")
        for note in notes:
            table += textwrap.wrap(note, 110)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        lines.append(f"FAIL {error}")
        failed = True

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(table + [""] + lines if table else lines) + "\n")
        report.write(f"{'FAIL' if failed else 'PASS'} power breakdown, {time.monotonic() - start:.0f} s\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
