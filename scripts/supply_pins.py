"""Compare the supply pin shapes of a layout with those of the layout that it must replace."""
import argparse
import re
import sys


def supply_shapes(path, nets):
    text = open(path).read()
    if 'PINS' not in text:
        sys.exit('supply_pins: %s has no PINS section' % path)
    pins = text.split('\nPINS', 1)[1].split('END PINS', 1)[0]
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    shapes = {}
    for entry in pins.split(';'):
        head = re.match(r'\s*- (\S+) \+ NET (\S+)', entry)
        if not head or head.group(2) not in nets:
            continue
        place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if not place:
            sys.exit('supply_pins: pin %s of %s has no place' % (head.group(1), path))
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != 'N':
            sys.exit('supply_pins: pin %s of %s is placed %s, which this check does not turn' % (head.group(1), path, orient))
        for layer, x1, y1, x2, y2 in re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry):
            box = (layer, (x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units)
            shapes.setdefault(head.group(2), set()).add(box)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    args = parser.parse_args()
    layout = supply_shapes(args.layout, args.nets)
    reference = supply_shapes(args.reference, args.nets)
    failed = False
    for net in args.nets:
        ours = layout.get(net, set())
        theirs = reference.get(net, set())
        if not theirs:
            print('FAIL %s: the reference has no pin shape' % net)
            failed = True
            continue
        missing = sorted(theirs - ours)
        extra = sorted(ours - theirs)
        if missing or extra:
            failed = True
            print('FAIL %s: %d shapes of the reference are missing and %d are new' % (net, len(missing), len(extra)))
            for box in missing[:3]:
                print('  missing %s (%.3f %.3f) (%.3f %.3f)' % box)
            for box in extra[:3]:
                print('  new     %s (%.3f %.3f) (%.3f %.3f)' % box)
        else:
            layers = sorted({box[0] for box in ours})
            print('supply pins: %s has the reference\'s %d shapes on %s' % (net, len(ours), ' '.join(layers)))
    print('FAIL' if failed else 'PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
