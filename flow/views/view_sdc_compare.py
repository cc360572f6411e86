#!/usr/bin/env python3
# ============================================================================
# view_sdc_compare.py : view SDC slack against the sign-off run
# ============================================================================
# Usage: view_sdc_compare.py SIGNOFF_DIR VIEW_SDC_DIR CHECK_LOG...
import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.010
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def standalone_faults(sdc):
    # Braces quote names such as u_x.y$_DFF_PN0_/CLK, so their contents are
    # left out before looking for Tcl that needs a session of its own
    faults = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if re.search(r"^\s*(source|include|package|load)\b|\[\s*(source|info|exec|open)\b", bare):
            faults.append(f"line {number} reads a file or asks the session: {line.strip()[:80]}")
        elif re.search(r"\$|::|\benv\b|-reference_pin", bare):
            faults.append(f"line {number} has a variable, a namespace or a reference pin: {line.strip()[:80]}")
    return faults


def signoff_slack(signoff, mode, corner):
    # The sign-off command's own worst slack of this mode and corner
    figures = json.loads((signoff / "report.json").read_text())["figures"]
    return {side: figures[f"{side}_slack_{mode}_{CORNERS[corner]}_ns"]
            for side in ("setup", "hold") if f"{side}_slack_{mode}_{CORNERS[corner]}_ns" in figures}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: view_sdc_compare.py SIGNOFF_DIR VIEW_SDC_DIR CHECK_LOG...")
    signoff, views = Path(sys.argv[1]), Path(sys.argv[2])
    failures = 0
    rows = []
    for log in map(Path, sys.argv[3:]):
        mode, corner = re.match(r"stch_(\w+?)_(slow|typ|fast)\.log$", log.name).groups()
        sdc = views / f"stch_{mode}_{corner}.sdc"
        label = f"{mode} {corner}"

        for fault in standalone_faults(sdc):
            print(f"view_sdc_compare: FAIL {sdc.name} {fault}")
            failures += 1

        opened = sorted({path for path in re.findall(r'"(/[^"]+)"', Path(f"{log}.files").read_text())
                         if path.startswith("/opt/signoff")})
        if opened:
            print(f"view_sdc_compare: FAIL {label}: the session opened {', '.join(opened)}")
            failures += 1

        text = log.read_text()
        found = re.search(r"^view_sdc_check \S+ \S+ setup (\S+) hold (\S+)$", text, re.M)
        errors = re.findall(r"^(?:Error|\[ERROR.*)$", text, re.M)
        unannotated = re.search(r"^view_sdc_check \S+ \S+ unannotated loaded drivers (\d+)$", text, re.M)
        if errors or not found:
            print(f"view_sdc_compare: FAIL {label}: the OpenSTA session gave no slack ({log})")
            for error in errors[:3]:
                print(f"  {error}")
            failures += 1
            continue
        if not unannotated or int(unannotated.group(1)) != 0:
            print(f"view_sdc_compare: FAIL {label}: nets without parasitics ({log})")
            failures += 1
        view = {"setup": float(found.group(1)), "hold": float(found.group(2))}

        try:
            reference = signoff_slack(signoff, mode, corner)
        except (OSError, KeyError, ValueError) as error:
            print(f"view_sdc_compare: FAIL {label}: no sign-off slack in {signoff} ({error})")
            failures += 1
            continue
        for side in ("setup", "hold"):
            if side not in reference:
                print(f"view_sdc_compare: FAIL {label}: sign-off gives no {side} slack")
                failures += 1
                continue
            difference = view[side] - reference[side]
            verdict = "pass" if abs(difference) <= TOLERANCE_NS else "FAIL"
            failures += verdict == "FAIL"
            rows.append(f"view_sdc_compare: {verdict:4} {mode:5} {corner:4} {side:5} "
                        f"sign-off {reference[side]:8.3f} ns  view SDC {view[side]:8.3f} ns  "
                        f"difference {difference * 1000:+7.1f} ps")
        for line in re.findall(r"^view_sdc_check \S+ \S+ scan_en .*$", text, re.M):
            rows.append(f"view_sdc_compare: {line[len('view_sdc_check '):]}")

    print("\n".join(rows))
    if failures:
        print(f"view_sdc_compare: FAIL {failures} finding(s)")
        sys.exit(1)
    print(f"view_sdc_compare: every mode and corner within {TOLERANCE_NS * 1000:.0f} ps of sign-off")


if __name__ == "__main__":
    main()
