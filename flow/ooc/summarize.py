import glob
import os
import re
import sys

CELLS = ['LUT4', 'CCU2C', 'PFUMX', 'L6MUX21', 'TRELLIS_FF']


def stat_counts(text):
    counts = dict.fromkeys(CELLS, 0)
    for line in text.splitlines():
        m = re.match(r'\s+(\d+)\s+(\S+)\s*$', line)
        if m and m.group(2) in counts:
            counts[m.group(2)] = int(m.group(1))
    return counts


def counts_table(folder):
    print('%-18s %7s %6s %6s %7s %7s %8s' % ('module', 'LUT4', 'CCU2C', 'PFUMX', 'L6MUX', 'FF', 'LUT+2CC'))
    for path in sorted(glob.glob(os.path.join(folder, '*.stat'))):
        c = stat_counts(open(path).read())
        name = os.path.basename(path)[:-5]
        print('%-18s %7d %6d %6d %7d %7d %8d' % (name, c['LUT4'], c['CCU2C'], c['PFUMX'], c['L6MUX21'],
                                                 c['TRELLIS_FF'], c['LUT4'] + 2 * c['CCU2C']))


def pnr_row(log):
    text = open(log).read()
    row = {}
    for key in ('TRELLIS_COMB', 'TRELLIS_FF'):
        m = re.findall(r'%s:\s+(\d+)/' % key, text)
        row[key] = int(m[-1]) if m else 0
    m = re.findall(r"Max frequency for clock\s+'[^']+': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text)
    row['fmax'], row['verdict'] = (float(m[-1][0]), m[-1][1]) if m else (0.0, 'NONE')
    m = re.findall(r'Info: Program finished normally', text)
    row['done'] = bool(m)
    # post-route clock-to-clock critical path: endpoints and its logic and routing split
    blocks = re.findall(r"Critical path report for clock '[^']+' \(posedge -> posedge\):\n(.*?)\n\n", text, re.S)
    if blocks:
        body = blocks[-1]
        names = re.findall(r'(?:Source|Sink) (\S+)', body)
        row['from'] = names[0].rsplit('.', 1)[0] if names else '?'
        row['to'] = names[-1].rsplit('.', 1)[0] if names else '?'
        split = re.search(r'([\d.]+) ns logic, ([\d.]+) ns routing', body)
        row['logic'], row['route'] = (float(split.group(1)), float(split.group(2))) if split else (0, 0)
        row['hops'] = len(re.findall(r'routing\s+[\d.]+\s+[\d.]+\s+Net', body))
    return row


def pnr_table(folder):
    print('%-16s %4s %7s %7s %8s %5s %6s %6s %4s  %s' % (
        'unit', 'seed', 'COMB', 'FF', 'Fmax', '160', 'logic', 'route', 'hops', 'worst path'))
    for log in sorted(glob.glob(os.path.join(folder, '*', 'seed*.log'))):
        unit = os.path.basename(os.path.dirname(log))
        seed = os.path.basename(log)[4:-4]
        r = pnr_row(log)
        print('%-16s %4s %7d %7d %8.2f %5s %6.2f %6.2f %4d  %s -> %s' % (
            unit, seed, r['TRELLIS_COMB'], r['TRELLIS_FF'], r['fmax'], r['verdict'],
            r.get('logic', 0), r.get('route', 0), r.get('hops', 0), r.get('from', ''), r.get('to', '')))


if __name__ == '__main__':
    if sys.argv[1] == '--counts':
        counts_table(sys.argv[2])
    else:
        pnr_table(sys.argv[1])
