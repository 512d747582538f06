# ===========================================================================
# eco11_markers.py
# Markers that a round of the ECO route added to 1.0, and what answers them
# ===========================================================================
"""Compare the router checker's markers of a round with those of 1.0.

  eco11_markers.py BASE ROUND TOUCHED FREED BLOCKS

BASE and ROUND are reports of eco11_check.tcl over the same box, on the 1.0
database and on the round's patched database. A marker of ROUND that BASE
does not hold, with the same type, layer, box and nets, is new. Each new
marker must name a touched or freed net. The held nets that it names are
freed, so that the next round keeps them as ordinary routed nets, which the
router checks against its new wires and may move. In a round that frees no
net, a new marker that names no held net becomes a routing blockage on its
layer, its box widened by the corner spacing (20 nm) on every side, for
the next round. Net names are kept as the database spells them. Exit status 0:
no new marker; 2: freed nets or blockages were added for another round; 1:
a marker names no changed net, stands inside an earlier blockage without
naming a held net, or a report cannot be read.

Blockages were first used for held nets too (eco-13): where the new wire
is a pin's access, as at the third input of a three-input gate between
two held neighbours, the router could not leave the blockage and stopped
on violations against it.
"""

import re
import sys
from collections import Counter

WIDEN = 20  # database units (nm): the corner spacing of M2 and M3


def markers(path):
    """(type, layer, box, nets) of each marker in a checker report."""
    found = []
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            match = re.match(r"violation type: (.+)$", text)
            if match:
                current = {"type": match.group(1).strip(), "nets": ()}
                continue
            match = re.match(r"srcs:\s*(.*)$", text)
            if match and current is not None:
                current["nets"] = tuple(sorted(
                    source[4:] for source in match.group(1).split() if source.startswith("net:")))
                continue
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", text)
            if match and current is not None:
                box = tuple(round(float(match.group(index)) * 1000) for index in range(1, 5))
                found.append((current["type"], match.group(5), box, current["nets"]))
                current = None
                continue
            if text.startswith("comment:") or text.startswith("cell:"):
                continue
            sys.exit(f"markers: line not understood in {path}: {text}")
    if current is not None:
        sys.exit(f"markers: a marker without a box in {path}")
    return found


def names(path):
    """Net names of a list, as the database spells them (brackets escaped)."""
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except FileNotFoundError:
        return set()


def main():
    base_path, round_path, touched_path, freed_path, blocks_path = sys.argv[1:6]
    base = Counter(markers(base_path))
    new = []
    for marker in markers(round_path):
        if base[marker] > 0:
            base[marker] -= 1
        else:
            new.append(marker)
    touched = names(touched_path)
    freed = names(freed_path)
    if not touched:
        sys.exit("markers: no touched nets")
    changed = touched | freed

    blocks = []
    try:
        with open(blocks_path) as handle:
            for line in handle:
                if line.strip():
                    layer, *box = line.split()
                    blocks.append((layer, tuple(int(value) for value in box)))
    except FileNotFoundError:
        pass

    def overlaps(layer, box):
        return any(layer == other and box[0] <= ob[2] and ob[0] <= box[2] and box[1] <= ob[3] and ob[1] <= box[3]
                   for other, ob in blocks)

    more_blocks, more_freed, stray, alone = [], set(), [], []
    for kind, layer, box, nets in new:
        text = f"{kind} on {layer} at {box[0] / 1000:.3f} {box[1] / 1000:.3f} um: {' '.join(nets) or 'no net'}"
        print(f"markers: new {text}")
        held = set(nets) - changed
        if not changed & set(nets):
            stray.append(text)
        elif held:
            more_freed |= held
        else:
            alone.append((text, layer, box))
    # A marker of changed nets alone often stands beside one that frees a
    # held net (eco-14: a minimum width where a freed neighbour will move),
    # so blockages wait for a round that frees nothing.
    if not more_freed:
        for text, layer, box in alone:
            if overlaps(layer, box):
                stray.append(text + " (inside an earlier blockage)")
                continue
            widened = (box[0] - WIDEN, box[1] - WIDEN, box[2] + WIDEN, box[3] + WIDEN)
            if (layer, widened) not in more_blocks:
                more_blocks.append((layer, widened))
    print(f"markers: {len(new)} new markers against 1.0, {len(more_blocks)} new blockages, "
          f"{len(more_freed)} held nets freed")
    if stray:
        sys.exit("markers: new markers that no freed net or blockage can answer:\n  " + "\n  ".join(stray))
    if not new:
        return 0
    with open(blocks_path, "a") as handle:
        for layer, box in more_blocks:
            handle.write(f"{layer} {' '.join(str(value) for value in box)}\n")
    if more_freed:
        with open(freed_path, "w") as handle:
            handle.write("\n".join(sorted(freed | more_freed)) + "\n")
    return 2


if __name__ == "__main__":
    sys.exit(main())
