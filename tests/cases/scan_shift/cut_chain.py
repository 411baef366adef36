"""Copy a top netlist with its last scan chain cut halfway, leaving one flop's SCD open."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance_pattern = re.compile(r'^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')
assign_pattern = re.compile(r'^ *assign +(\\\S+ |\S+) *= *(\\\S+ |\S+) *;', re.M)

# Drivers of nets through the pins Q, X and Y
driver = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.span(3))
    for output in ('Q', 'X', 'Y'):
        if output in pins:
            driver[pins[output]] = name
alias = {left.strip(): right.strip() for left, right in assign_pattern.findall(text)}

# Walk the chain back from its output port, through buffers, inverters and delay cells
outputs = sorted(int(index) for index in re.findall(r'\bscan_out\[(\d+)\]', text))
port = f'scan_out[{outputs[-1]}]'
net = alias.get(port, port)
flops = []
while net in driver or net in alias:
    if net in alias:
        net = alias[net]
        continue
    cell, pins, _ = instances[driver[net]]
    if cell.startswith('sg13g2_sdfrbpq'):
        flops.append(driver[net])
        net = pins['SCD']
    elif cell.startswith(('sg13g2_buf', 'sg13g2_dlygate', 'sg13g2_inv')):
        net = pins['A']
    else:
        sys.exit(f'cut_chain: {port} passes through {cell} {driver[net]}')
if len(flops) < 2:
    sys.exit(f'cut_chain: {port} has {len(flops)} flops')

victim = flops[len(flops) // 2]
cell, pins, (start, end) = instances[victim]
body = text[start:end]
cut = re.sub(r'\.SCD\(\s*(\\\S+ |[^()\s]+)\s*\)', '.SCD()', body, count=1)
open(target, 'w').write(text[:start] + cut + text[end:])
print(f'cut_chain: {port} has {len(flops)} flops; SCD of {victim} left open, flop {len(flops) - len(flops) // 2} from scan_in')
