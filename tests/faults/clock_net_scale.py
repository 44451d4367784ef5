# Deliberate bad input: copies an extraction with the clock nets of the named pins scaled, every
# resistance and capacitance of those nets multiplied by the factor.

import argparse
import re
import sys


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def scale_block(lines, factor):
    section = None
    scaled = []
    for line in lines:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            if section == "*D_NET":
                words[2] = "%g" % (float(words[2]) * factor)
                line = " ".join(words) + "\n"
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = "%g" % (float(words[-1]) * factor)
            line = " ".join(words) + "\n"
        scaled.append(line)
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("pins", nargs="+", help="instance/pin, as the timer names it")
    args = parser.parse_args()

    # Map each pin to its name in the extraction's name map
    wanted = {}
    for pin in args.pins:
        instance, _, port = pin.rpartition("/")
        wanted[escaped(instance)] = (pin, port)
    targets = {}
    names = {}
    scaled_pins = set()

    with open(args.spef) as source, open(args.output, "w") as output:
        in_map = False
        block = None
        for line in source:
            words = line.split()

            # Find the pins' instances in the name map
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and words and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                if words[1] in wanted:
                    pin, port = wanted[words[1]]
                    targets[f"{words[0]}:{port}"] = pin
            elif in_map and words and not words[0][1:].isdigit():
                in_map = False

            # Hold each net until its end, and scale it where it reaches a named pin
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block is not None:
                block.append(line)
                if not line.startswith("*END"):
                    continue
                hits = [targets[word] for text in block if text.startswith("*I ")
                        for word in text.split()[1:2] if word in targets]
                if hits:
                    block = scale_block(block, args.factor)
                    scaled_pins.update(hits)
                    net = block[0].split()[1]
                    print(f"fault: net {names.get(net, net)} of {', '.join(hits)} scaled by {args.factor:g}")
                output.writelines(block)
                block = None
                continue
            output.write(line)

    missing = [pin for pin in args.pins if pin not in scaled_pins]
    if missing:
        print(f"fault: FAIL no net in {args.spef} reaches {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
