"""Summarize full-device nextpnr-ecp5 runs: exit code, Fmax per clock, cross-clock delays, hold, utilization.

Each argument is a run folder written by flow/full.sh (pnr.log and exit_code). The script fails when a
folder lacks its log or exit code, when a log has no utilization or Fmax section, or when a run failed.
"""
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
XFMAX = re.compile(r"Max frequency for\s+(\S+ \S+)\s+->\s+(\S+ \S+): ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
XDELAY = re.compile(r"Max delay (.+?)\s+->\s+(.+?): ([\d.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def summarize(folder):
    folder = Path(folder)
    log_path, code_path = folder / "pnr.log", folder / "exit_code"
    if not log_path.exists() or not code_path.exists():
        raise SystemExit(f"{folder}: pnr.log or exit_code missing")
    text = log_path.read_text(errors="replace").splitlines()
    code = int(code_path.read_text().strip())

    utilization = {}
    in_util = False
    for line in text:
        if "Device utilisation:" in line:
            in_util, utilization = True, {}
            continue
        if in_util:
            match = UTIL.match(line.replace("\t", " "))
            if match:
                utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif utilization:
                in_util = False

    fmax, xfmax, xdelay, hold, errors = {}, {}, {}, None, []
    for line in text:
        if (m := FMAX.search(line)):
            fmax[m.group(1)] = (float(m.group(2)), m.group(3), float(m.group(4)))
        elif (m := XFMAX.search(line)):
            xfmax[(m.group(1), m.group(2))] = (float(m.group(3)), m.group(4), float(m.group(5)))
        elif (m := XDELAY.search(line)):
            xdelay[(m.group(1).strip(), m.group(2).strip())] = float(m.group(3))
        if (m := HOLD.search(line)):
            hold = int(m.group(1))
        if line.startswith("ERROR") or line.startswith("Error"):
            errors.append(line.strip())

    routed = any("Routing complete" in line for line in text)
    return {"folder": str(folder), "code": code, "utilization": utilization, "fmax": fmax, "xfmax": xfmax,
            "xdelay": xdelay, "hold": hold, "errors": errors, "routed": routed}


def main(folders):
    failed = False
    for folder in folders:
        run = summarize(folder)
        print(f"## {run['folder']}")
        print(f"exit code {run['code']}, routing {'complete' if run['routed'] else 'NOT complete'}")
        if not run["utilization"]:
            print("no utilization section in the log")
            failed = True
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "CLKDIVF"):
            if cell in run["utilization"]:
                used, total = run["utilization"][cell]
                print(f"{cell}: {used} of {total}")
        if not run["fmax"]:
            print("no Fmax section in the log")
            failed = True
        for clock, (achieved, verdict, target) in sorted(run["fmax"].items()):
            print(f"clock {clock}: {achieved:.2f} MHz against {target:.2f} MHz, {verdict}")
            failed |= verdict != "PASS"
        for (start, end), (achieved, verdict, target) in sorted(run["xfmax"].items()):
            print(f"related clocks {start} -> {end}: {achieved:.2f} MHz against {target:.2f} MHz, {verdict}")
            failed |= verdict != "PASS"
        # every crossing between two clocks of the design must route within the
        # shorter period, the bound the synchronizers and handshakes assume
        targets = {clock: target for clock, (_, _, target) in run["fmax"].items()}
        for (start, end), delay in sorted(run["xdelay"].items()):
            start_clock, end_clock = start.split(" ", 1)[-1], end.split(" ", 1)[-1]
            if start_clock in targets and end_clock in targets and start_clock != end_clock:
                bound = 1000.0 / max(targets[start_clock], targets[end_clock])
                verdict = "within" if delay < bound else "BEYOND"
                failed |= delay >= bound
                print(f"crossing {start_clock} -> {end_clock}: {delay:.2f} ns, {verdict} the bound of {bound:.2f} ns")
            else:
                print(f"max delay {start} -> {end}: {delay:.2f} ns")
        if run["hold"] is None:
            print("hold: no violation line in the log (nextpnr prints the line only when it finds a violation)")
        else:
            print(f"hold: {run['hold']} violations")
            failed = True
        for error in run["errors"][:10]:
            print(f"error: {error}")
        failed |= run["code"] != 0 or not run["routed"]
        print()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: pnr_summary.py RUN_FOLDER...")
    main(sys.argv[1:])
