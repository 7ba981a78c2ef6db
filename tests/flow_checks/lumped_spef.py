"""Writes parasitics for a small flat netlist: every net one 1 fF capacitor at its driver
and a 10 ohm resistor from the driver to each load, so that every net is annotated.
usage: lumped_spef.py NETLIST.v DESIGN > OUT.spef (cells' outputs are QN and Y)"""
import re
import sys

text = open(sys.argv[1]).read()
design = sys.argv[2]


def escape(name):
    return re.sub(r'([.\[\]$])', r'\\\1', name)


# ports, bit by bit
ports = {}
for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
    bits = ['']
    if width:
        high = int(width[1:-1].split(':')[0])
        bits = [f'[{bit}]' for bit in range(high, -1, -1)]
    for name in names.split(','):
        for bit in bits:
            ports[name.strip() + bit] = 'I' if direction == 'input' else 'O'

# each net's driver and loads
drivers = {}
loads = {}
for name, direction in ports.items():
    (drivers if direction == 'I' else loads).setdefault(name, []).append(('*P', name, direction))
for cell, instance, pins in re.findall(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s+\((.*)\);', text, re.M):
    instance = instance.lstrip('\\')
    for pin, net in re.findall(r'\.(\w+)\(([^)]*)\)', pins):
        net = net.strip()
        if not net:
            continue
        node = ('*I', f'{escape(instance)}:{pin}', 'O' if pin in ('QN', 'Y') else 'I')
        (drivers if node[2] == 'O' else loads).setdefault(net, []).append(node)

lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"',
         '*VERSION "-"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
         '*BUS_DELIMITER [ ]', '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 KOHM', '*L_UNIT 1 UH', '', '*PORTS']
lines += [f'{name} {direction}' for name, direction in ports.items()]
for net in sorted(set(drivers) | set(loads)):
    driver = drivers.get(net, [])
    if len(driver) != 1:
        continue
    lines += ['', f'*D_NET {net} 1.0', '*CONN']
    lines += [f'{kind} {node} {direction}' for kind, node, direction in driver + loads.get(net, [])]
    lines += ['*CAP', f'1 {driver[0][1]} 1.0', '*RES']
    for number, (kind, node, direction) in enumerate(loads.get(net, []), 1):
        lines.append(f'{number} {driver[0][1]} {node} 0.01')
    lines.append('*END')
print('\n'.join(lines))
