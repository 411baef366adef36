# Clock arrival of the sinks in a sink list of the flat clock insertion check (.rpt beside its
# report), split into the top's own sinks and the lanes' sinks, for the integration notes.
# usage: insertion_groups.py RPT...   (make integration-figures)
# A list with no sink of either group fails.
import re, sys
for path in sys.argv[1:]:
    rows = []
    for line in open(path):
        match = re.match(r'^\s+(\d+\.\d+) (\S+/\S+)$', line)
        if match:
            rows.append((float(match.group(1)), match.group(2)))
    if not rows:
        sys.exit(path + ': no sink lines')
    top = [a for a, p in rows if not p.startswith('u_lane')]
    lanes = [a for a, p in rows if p.startswith('u_lane')]
    allrows = top + lanes
    print(path, 'sinks', len(rows), 'top %d %.3f to %.3f' % (len(top), min(top), max(top)),
          'lanes %d %.3f to %.3f' % (len(lanes), min(lanes), max(lanes)),
          'all %.3f to %.3f span %.3f middle %.3f' % (min(allrows), max(allrows), max(allrows) - min(allrows), (max(allrows) + min(allrows)) / 2))
