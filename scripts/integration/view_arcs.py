# Worst arcs of the block's ports in a timing view (Liberty) at one input edge and load, for the
# integration notes' port timing table: each table interpolated at a 0.1 ns edge and 10 fF.
# usage: view_arcs.py LIB...   (make integration-figures)
import re, sys, bisect

def parse_templates(text):
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r'variable_(\d) : (\w+);', body))
        indices = {k: [float(x) for x in v.split(',')] for k, v in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = (variables, indices)
    return templates

def interpolate_1d(axis, values, x):
    i = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)

def lookup(template, values_text, point):
    variables, indices = template
    rows = [[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]*)"', values_text)]
    axis1 = indices['1']
    x1 = point[variables['1']]
    if '2' not in variables:
        return interpolate_1d(axis1, rows[0], x1)
    axis2 = indices['2']
    x2 = point[variables['2']]
    column = [interpolate_1d(axis2, row, x2) for row in rows]
    return interpolate_1d(axis1, column, x1)

def pins(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = text.find('{', position)
            closing = text.find('}', position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[start:position]

def timings(body):
    for match in re.finditer(r'timing\(\)\s*\{', body):
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = body.find('{', position)
            closing = body.find('}', position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield body[start:position]

EDGE = 0.1
LOAD = 0.010
for path in sys.argv[1:]:
    text = open(path).read()
    templates = parse_templates(text)
    point = {'related_pin_transition': EDGE, 'constrained_pin_transition': EDGE,
             'input_net_transition': EDGE, 'total_output_net_capacitance': LOAD}
    results = {}
    for name, body in pins(text):
        group = 'pix_*' if name.startswith('pix_') else name.split('[')[0]
        for timing in timings(body):
            kind = re.search(r'timing_type : (\w+);', timing).group(1)
            early = 'sdf_cond' in timing
            for table, template, values in re.findall(r'(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);', timing, re.S):
                if table.endswith('transition'):
                    continue
                if template == 'scalar':
                    value = float(re.search(r'"([^"]*)"', values).group(1))
                else:
                    value = lookup(templates[template], values, point)
                key = (group, kind, 'early' if early else 'late', table)
                results.setdefault(key, []).append(value)
    if not results:
        sys.exit(path + ': no timing arcs read')
    print(path)
    for key in sorted(results):
        if key[0] in ('pix_*', 'out_ready', 'out_valid', 'out_data', 'out_last', 'clk'):
            values = results[key]
            print('  %-10s %-20s %-5s %-16s n=%3d min %.4f max %.4f' % (key + (len(values), min(values), max(values))))
