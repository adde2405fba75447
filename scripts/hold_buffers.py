"""Hold buffers of a layout counted by what their chain drives, for the run records."""
import argparse
import collections
import re


def read_def(path):
    text = open(path).read()
    components = dict(re.findall(r'^\s*- (\S+) (\S+)', text.split('COMPONENTS', 1)[1].split('END COMPONENTS')[0], re.M))
    nets = {}
    body = text.split('\nNETS', 1)[1].split('END NETS')[0]
    for entry in body.split(';'):
        head = re.match(r'\s*- (\S+)', entry)
        if not head:
            continue
        connections = re.findall(r'\( (\S+) (\S+) \)', entry.split('+ ROUTED')[0])
        nets[head.group(1)] = connections
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--prefix', default='hold')
    args = parser.parse_args()
    components, nets = read_def(args.def_file)
    driven_by = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in components and components[inst].startswith('BUF') and pin == 'A':
                driven_by.setdefault(inst, None)
    output_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin == 'Y':
                output_net[inst] = net
    holds = [inst for inst in components if inst.startswith(args.prefix)]
    counts = collections.Counter()
    for inst in holds:
        seen = set()
        frontier = [inst]
        sinks = []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for sink, pin in nets.get(output_net.get(current, ''), []):
                if sink == current:
                    continue
                if sink.startswith(args.prefix):
                    frontier.append(sink)
                else:
                    sinks.append((sink, pin))
        kinds = set()
        for sink, pin in sinks:
            master = components.get(sink, 'PIN')
            if sink == 'PIN':
                kinds.add('output port')
            elif master.startswith('fakeram'):
                kinds.add('sram input')
            elif master.startswith(('SDF', 'DFF')) and pin == 'SI':
                kinds.add('scan input')
            elif master.startswith(('SDF', 'DFF')) and pin == 'SE':
                kinds.add('scan enable')
            elif master.startswith(('SDF', 'DFF')):
                kinds.add('register data')
            elif master.startswith('ICG'):
                kinds.add('clock gate enable')
            else:
                kinds.add('logic')
        counts[' + '.join(sorted(kinds)) or 'none'] += 1
    print('hold buffers: %d' % len(holds))
    for kind, count in counts.most_common():
        print('  %-40s %6d' % (kind, count))


if __name__ == '__main__':
    main()
