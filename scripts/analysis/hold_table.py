#!/usr/bin/env python3
# Hold paths by their clock paths

# Each path of a full_clock_expanded hold report gets its common clock pin,
# the launch and capture latency beyond it, the share of the 5% derates on
# those, the data delay from the launch clock pin and the slack.
import re, sys

def paths(text):
    for block in re.split(r'\n(?=Startpoint:)', text):
        if 'slack' in block and 'Startpoint' in block:
            yield block

def parse(block):
    start = re.search(r'Startpoint: (\S+)', block).group(1)
    end = re.search(r'Endpoint: (\S+)', block).group(1)
    lines = block.splitlines()
    rows = []
    for l in lines:
        m = re.match(r'\s*((?:-?[\d.]+\s+)+)([v^]?)\s*([A-Za-z_].*)$', l)
        if m:
            nums = [float(x) for x in m.group(1).split()]
            if len(nums) == 1:
                nums = [nums[0], nums[0]]
            rows.append((nums[-2], nums[-1], m.group(3).strip()))
    # split at 'data arrival time'
    idx = [i for i, r in enumerate(rows) if r[2].startswith('data arrival time')][0]
    launch, capture = rows[:idx], rows[idx + 1:]
    def clock_part(part, start):
        out = []
        for d, t, desc in part:
            if desc.startswith('clock clk') or desc.startswith('clock source'):
                continue
            name = desc.split(' (')[0]
            if ('external delay' in desc or desc.startswith('clock uncertainty')
                    or re.search(r'/QN?$', name) and name.startswith(start)):
                break
            out.append((name, t))
        return out
    lclk = clock_part(launch, start)
    cclk = clock_part(capture, "//")
    names_c = {n: t for n, t in cclk}
    common = None
    for n, t in lclk:
        if n in names_c:
            common = (n, t, names_c[n])
    arrival = [r for r in rows[:idx + 1] if r[2].startswith('data arrival time')][0][1]
    l_end = lclk[-1][1] if lclk else 0.0
    c_end = cclk[-1][1] if cclk else 0.0
    get = lambda key: next((d for d, t, desc in capture if desc.startswith(key)), 0.0)
    slack = next((d for d, t, desc in capture if desc.startswith('slack')), None)
    if slack is None:
        slack = float(re.search(r'(-?[\d.]+)\s+slack', block).group(1))
    cn, cl, cc = common if common else ('-', 0.0, 0.0)
    lb, cb = l_end - cl, c_end - cc
    return dict(start=start, end=end, common=cn, launch_beyond=lb, capture_beyond=cb,
                ocv=lb * 0.05 / 0.95 + cb * 0.05 / 1.05, crpr=get('clock reconvergence'),
                data=arrival - l_end, hold=get('library hold'), slack=slack)

def short(name):
    name = re.sub(r'\$_DFF\w*', '', name)
    return name if len(name) < 46 else '...' + name[-43:]

for path in sys.argv[1:]:
    rows = [parse(b) for b in paths(open(path).read())]
    print(f'== {path}: {len(rows)} paths')
    print(f"{'endpoint':46s} {'common point':28s} {'launch':>7s} {'capture':>7s} {'OCV':>5s} {'data':>6s} {'hold':>5s} {'slack':>6s}")
    for r in rows:
        print(f"{short(r['end']):46s} {short(r['common'])[:28]:28s} {r['launch_beyond']:7.1f} {r['capture_beyond']:7.1f} {r['ocv']:5.1f} {r['data']:6.1f} {r['hold']:5.1f} {r['slack']:6.1f}")
