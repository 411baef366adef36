# Cells of a final DEF by kind, for the cell count of the README and the integration notes.
# usage: count_cells.py DEF...   (make integration-figures)
# Kinds by master and by the instance names that the flow gives: registers, clock gates, clock
# tree, repair and hold buffers, tie cells, antenna diodes, spare cells, decap, fill, SRAMs and lanes; the
# rest is logic. "counted" is the function's cells: it leaves out spares, fill, SRAMs and lanes. A DEF without a
# COMPONENTS section fails.
import re, sys, collections

REPAIR = ('rebuffer', 'fanout', 'input', 'output', 'max_cap', 'max_length', 'load_slew', 'port_buffer', 'split', 'wire')

def classify(name, master):
    if name.startswith('spare_'):
        return 'spare'
    if master.startswith('sg13g2_fill_'):
        return 'fill'
    if master.startswith('RM_IHPSG13_'):
        return 'sram'
    if master == 'pce_lane':
        return 'lane'
    if master.startswith('sg13g2_sdfrbpq_'):
        return 'registers'
    if master.startswith('sg13g2_slgcp_'):
        return 'clock gates'
    if master.startswith('sg13g2_decap_'):
        return 'decap'
    if master.startswith('sg13g2_tie'):
        return 'tie'
    if master == 'sg13g2_antennanp':
        return 'antenna'
    if name.startswith('clkbuf_'):
        return 'clock tree'
    if name.startswith('hold'):
        return 'hold'
    if re.match(r'(%s)\d' % '|'.join(REPAIR), name) or name.startswith('port_buffer_'):
        return 'repair'
    return 'logic'

if len(sys.argv) < 2:
    sys.exit('usage: count_cells.py DEF...')
for path in sys.argv[1:]:
    text = open(path).read()
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS')
    header = re.search(r'COMPONENTS (\d+) ;', text[start:start + 100]).group(1)
    entries = re.findall(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', text[start:end], re.M | re.S)
    counts = collections.Counter()
    status = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, master, rest in entries:
        placement = re.search(r'\+\s+(PLACED|FIXED|COVER|UNPLACED)', rest)
        status[placement.group(1) if placement else 'none'] += 1
        cls = classify(name, master)
        counts[cls] += 1
        masters[cls][master] += 1
    counted = sum(v for k, v in counts.items() if k not in ('spare', 'fill', 'sram', 'lane'))
    print(path, 'header', header, 'entries', len(entries), dict(status))
    for key in ('logic', 'registers', 'clock gates', 'clock tree', 'repair', 'hold', 'tie', 'antenna', 'decap', 'fill', 'sram', 'lane'):
        print('  %-12s %7d' % (key, counts[key]))
    print('  counted      %7d' % counted)
    print('  spare        %7d' % counts['spare'])
    print('  registers by master', dict(masters['registers']))
    print('  spares by master', dict(masters['spare']))
