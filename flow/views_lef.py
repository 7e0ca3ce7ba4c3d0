"""Writes the hand-off LEF from the two abstracts of the final database."""
import re
import sys

# Signal layers are covered whole, since the block routes them everywhere. M8 keeps the obstructions of
# its supply straps alone, and M9, which holds only the supply pins, and the implant layers get none.
COVERED = [f"M{level}" for level in range(1, 8)]
SHAPES = ["M8"]


def obstructions(path):
    """The OBS section of a LEF, as {layer: [lines]}, and the text before and after it."""
    with open(path) as file:
        text = file.read()
    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not found:
        sys.exit(f"views_lef: {path} has no OBS section")
    layers = {}
    layer = None
    for line in found.group(1).splitlines():
        name = re.match(r"\s*LAYER (\S+) ;", line)
        if name:
            layer = name.group(1)
            layers[layer] = []
        elif layer:
            layers[layer].append(line)
    return text[:found.start()], layers, text[found.end():]


def main():
    cover, shapes, output = sys.argv[1:4]
    head, covered, tail = obstructions(cover)
    _, drawn, _ = obstructions(shapes)
    lines = ["  OBS"]
    for layer, source in [(layer, covered) for layer in COVERED] + [(layer, drawn) for layer in SHAPES]:
        if not source.get(layer):
            sys.exit(f"views_lef: no obstruction on {layer}")
        lines.append(f"    LAYER {layer} ;")
        lines.extend(source[layer])
    lines.append("  END")
    with open(output, "w") as file:
        file.write(head + "\n".join(lines) + "\n" + tail)


if __name__ == "__main__":
    main()
