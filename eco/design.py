"""Write the ECO's design file: release 2.1's, with its sources and bench
taken from the patched copies and the bench runs from the patched list."""

import json
import sys


def runs(path, top):
    found = []
    section = None
    for line in open(path):
        line = line.strip()
        if not line:
            section = None
        elif section is None:
            section = line
        elif section == top:
            found.append(line)
    if not found:
        sys.exit(f"{path} lists no runs for {top}")
    return found


def main():
    source, copies, target = sys.argv[1:4]
    design = json.load(open(source))

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            sys.exit(f"{source}: {path} is neither in rtl/ nor in tb/")
        return f"{copies}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = runs(f"{copies}/tb/runs.txt", design["bench"]["top"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = "flow/xbar_plane_eco.cfg.tcl"
    json.dump(design, open(target, "w"), indent=2)
    open(target, "a").write("\n")


if __name__ == "__main__":
    main()
