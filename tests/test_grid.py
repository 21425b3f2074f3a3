#!/usr/bin/env python3
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
results = []


def check(name, condition, run):
    results.append(condition)
    print(f"{'PASS' if condition else 'FAIL'}: {name}")
    if not condition:
        print((run.stdout + run.stderr).strip()[-1500:])


LEF = """LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
 PITCH 0.064 ;
 WIDTH 0.032 ;
  SPACINGTABLE
 PARALLELRUNLENGTH 0.0
 WIDTH 0.0 0.032
 WIDTH 0.033 0.072 ;
END M7
"""


def def_text(straps):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 10000 ) ;"]
    if straps:
        lines.append(f"SPECIALNETS 1 ;\n    - VDD ( * VDD )")
        for x, y1, y2 in straps:
            lines.append(f"      NEW M7 544 + SHAPE STRIPE ( {x} {y1} ) ( * {y2} )")
        lines.append("    ;\nEND SPECIALNETS")
    return "\n".join(lines).replace("      NEW", "      ROUTED", 1) + "\n"


with tempfile.TemporaryDirectory() as work:
    work = pathlib.Path(work)
    lef = work / "tech.lef"
    lef.write_text(LEF)

    def share(straps):
        path = work / "grid.def"
        path.write_text(def_text(straps))
        return subprocess.run([sys.executable, ROOT / "flow/grid/track_share.py", path, "--lef", lef, "--layers", "M7"],
                              capture_output=True, text=True)

    # One strap blocks its width and a wide spacing plus half a wire on each side: 0.544 + 2 x 0.088.
    run = share([(5000, 0, 10000)])
    check("one strap over the die takes 7.2% of its tracks", run.returncode == 0 and "7.2%" in run.stdout, run)

    # Two straps 0.104 um apart share their keep-out, so they block less than twice one strap.
    run = share([(5000, 0, 10000), (5648, 0, 10000)])
    check("neighbouring straps' keep-outs are counted once", run.returncode == 0 and "13.7%" in run.stdout, run)

    # A strap over half the die height counts half.
    run = share([(5000, 0, 5000)])
    check("a strap over half the die takes half the share", run.returncode == 0 and "3.6%" in run.stdout, run)

    run = share([])
    check("a DEF without special nets fails", run.returncode != 0, run)

print(f"{sum(results)} of {len(results)} passed")
sys.exit(0 if all(results) else 1)
