"""Table of the worst setup path of each class from the report of path_classes.tcl."""
import re
import sys

POINT = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK'}


def parse(block):
    start = re.search(r'^Startpoint: (\S+)', block, re.M)
    end = re.search(r'^Endpoint: (\S+)', block, re.M)
    slack = re.search(r'^\s*(-?\d+\.\d+)\s+slack', block, re.M)
    if not (start and end and slack):
        return None
    arrival, required = block.split('data arrival time', 1)
    figures = dict(start=start.group(1), end=end.group(1), slack=float(slack.group(1)), launch=0.0,
                   external=0.0, macro=0.0, logic=0.0, wire=0.0, capture=0.0, setup=0.0)
    period = 0.0
    edge = re.findall(r'clock \S+ \(rise edge\)\s*$', required, re.M)
    edges = re.findall(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \(rise edge\)', required, re.M)
    if edges:
        period = float(edges[0][1])
    in_data = False
    for line in arrival.splitlines():
        if 'input external delay' in line:
            figures['external'] += float(line.split()[0])
            in_data = True
            continue
        point = POINT.match(line)
        if not point:
            continue
        increment, time, pin, cell = float(point.group(1)), float(point.group(2)), point.group(3), point.group(4)
        if not in_data:
            if pin.startswith(figures['start'] + '/') and cell != 'in':
                figures['launch'] = time
                in_data = True
            continue
        name = pin.rsplit('/', 1)[-1]
        if cell in ('in', 'out'):
            figures['wire'] += increment
        elif name in OUTPUT_PINS or cell.startswith('fakeram'):
            if cell.startswith('fakeram') and name not in ('clk',):
                figures['macro'] += increment
            else:
                figures['logic'] += increment
        else:
            figures['wire'] += increment
    for line in required.split('data required time', 1)[0].splitlines():
        point = POINT.match(line)
        if point and point.group(3).startswith(figures['end'].split('/')[0] + '/'):
            figures['capture'] = float(point.group(2)) - period
        if 'library setup time' in line:
            figures['setup'] = -float(line.split()[0])
        if 'output external delay' in line:
            figures['external'] += -float(line.split()[0])
    return figures


def main():
    text = open(sys.argv[1]).read()
    print('%-16s %8s %6s %7s %7s %7s %7s %7s %7s %6s  %s' % (
        'class', 'slack', 'late', 'launch', 'extern', 'macro', 'logic', 'wire', 'capture', 'setup', 'path'))
    for part in text.split('class: ')[1:]:
        name = part.split()[0]
        count = re.search(r'^class_violating: \S+ (\d+)', part, re.M)
        figures = parse(part)
        if figures is None:
            print('%-16s no path' % name)
            continue
        print('%-16s %8.1f %6s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f  %s -> %s' % (
            name, figures['slack'], count.group(1) if count else '?', figures['launch'], figures['external'],
            figures['macro'], figures['logic'], figures['wire'], figures['capture'], figures['setup'],
            figures['start'], figures['end']))


if __name__ == '__main__':
    main()
