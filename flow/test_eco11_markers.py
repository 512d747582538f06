# ===========================================================================
# test_eco11_markers.py
# Cases of the ECO route's marker comparison, bad inputs included
# ===========================================================================
"""Runs eco11_markers.py on small written reports and checks its answers.

Cases: a round equal to 1.0 passes; a new corner-spacing marker between a
touched and a held net frees the held net and asks for another round; a
new marker of a touched net alone adds a widened blockage; the same marker
inside that blockage fails; a new marker between two held nets fails; a
line that the parser does not know fails. A marker alone beside one at a
held net waits for the freed net's round, and escaped bus names stay as
the database spells them.
"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "eco11_markers.py")

BASE = """violation type: Corner Spacing
\tsrcs: net:_18534_ net:_18548_
\tbbox = (127.6740, 6.5750) - (127.6920, 6.5830) on Layer M3
"""
NEW = """violation type: Corner Spacing
\tsrcs: net:_02024_ net:net2770
\tbbox = (181.3910, 74.1060) - (181.3990, 74.1240) on Layer M2
"""
ALONE = """violation type: Min Width
\tsrcs: net:net2770
\tbbox = (181.3910, 74.1060) - (181.3990, 74.1240) on Layer M2
"""
LANE = """violation type: Corner Spacing
\tsrcs: net:u_apb.raise_cmd\\[1\\] net:u_blend.gen_lane\\[1\\].x
\tbbox = (177.5700, 81.1010) - (177.5880, 81.1040) on Layer M3
"""
HELD = """violation type: Corner Spacing
\tsrcs: net:_02024_ net:_01928_
\tbbox = (181.3910, 74.1060) - (181.3990, 74.1240) on Layer M2
"""


def run(folder, base, current, blocks=""):
    paths = {name: os.path.join(folder, name) for name in ("base", "round", "touched", "freed", "blocks")}
    for name, text in (("base", base), ("round", current), ("touched", "net2770\nu_apb.raise_cmd\\[1\\]\n"),
                       ("freed", ""), ("blocks", blocks)):
        with open(paths[name], "w") as handle:
            handle.write(text)
    result = subprocess.run([sys.executable, SCRIPT, paths["base"], paths["round"], paths["touched"],
                             paths["freed"], paths["blocks"]], capture_output=True, text=True)
    with open(paths["blocks"]) as handle:
        written = handle.read()
    with open(paths["freed"]) as handle:
        freed = handle.read()
    return result.returncode, written, freed


def main():
    failures = []
    total = []

    def expect(name, got, wanted):
        total.append(name)
        print(f"{name}: {'pass' if got == wanted else 'FAIL'} ({got!r})")
        if got != wanted:
            failures.append(name)

    with tempfile.TemporaryDirectory() as folder:
        status, _, _ = run(folder, BASE, BASE)
        expect("unchanged round", status, 0)
        status, blocks, freed = run(folder, BASE, BASE + NEW)
        expect("new marker at a held net: status", status, 2)
        expect("new marker at a held net: freed", freed, "_02024_\n")
        expect("new marker at a held net: no blockage", blocks, "")
        status, blocks, freed = run(folder, BASE, BASE + ALONE)
        expect("new marker of a touched net alone: status", status, 2)
        expect("new marker of a touched net alone: blockage", blocks, "M2 181371 74086 181419 74144\n")
        expect("new marker of a touched net alone: nothing freed", freed, "")
        status, _, _ = run(folder, BASE, BASE + ALONE, "M2 181371 74086 181419 74144\n")
        expect("marker inside an earlier blockage", status, 1)
        status, blocks, freed = run(folder, BASE, BASE + NEW + ALONE)
        expect("markers alone and at a held net: freed", freed, "_02024_\n")
        expect("markers alone and at a held net: blockage waits", blocks, "")
        status, _, freed = run(folder, BASE, BASE + LANE)
        expect("escaped name kept as spelt", freed, "u_blend.gen_lane\\[1\\].x\n")
        status, _, _ = run(folder, BASE, BASE + HELD)
        expect("marker between held nets", status, 1)
        status, _, _ = run(folder, BASE, BASE + "violation count: 3\n")
        expect("line not understood", status, 1)
    print(f"{len(total) - len(failures)} of {len(total)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
