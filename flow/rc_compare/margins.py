# ============================================================================
# margins.py : slew, cap and slack residuals for margins
# ============================================================================
import os, sys
import numpy as np
sys.path.insert(0, os.path.dirname(__file__))
from analyse import read_nets, read_pins, wire_loads, read_slack
ext = read_nets('ext'); xl = wire_loads(read_pins('ext'))
for tag in sys.argv[1:]:
    est = read_nets(tag); el = wire_loads(read_pins(tag))
    keys = [k for k in el if k in xl and el[k][2] > 0 and np.isfinite(xl[k][2])]
    ratio = np.array([xl[k][2] / el[k][2] for k in keys])
    slews = np.array([el[k][2] for k in keys])
    hi = slews > 40
    names = [n for n in est if n in ext and est[n][0] > 1.0]
    cr = np.array([ext[n][0] / est[n][0] for n in names])
    print(f'{tag}: load slew ext/est p50 {np.percentile(ratio,50):.3f} p99 {np.percentile(ratio,99):.3f} p99.9 {np.percentile(ratio,99.9):.3f}; slews over 40 ps ({hi.sum()}) p99 {np.percentile(ratio[hi],99):.3f} max {ratio[hi].max():.3f}')
    print(f'{tag}: wire C ext/est over nets above 1 fF ({len(names)}) p50 {np.percentile(cr,50):.3f} p99 {np.percentile(cr,99):.3f} p99.9 {np.percentile(cr,99.9):.3f}')
    se, sx = read_slack(tag), read_slack('ext')
    for idx, label, lim in ((0, 'setup', 100), (1, 'hold', 60)):
        k = [p for p in se if p in sx and np.isfinite(se[p][idx]) and np.isfinite(sx[p][idx]) and sx[p][idx] < lim]
        d = np.array([se[p][idx] - sx[p][idx] for p in k])
        print(f'{tag}: {label} endpoints with extracted slack under {lim} ps ({len(k)}): est-ext p1 {np.percentile(d,1):.1f} p50 {np.percentile(d,50):.1f} p99 {np.percentile(d,99):.1f} p99.9 {np.percentile(d,99.9):.1f} max {d.max():.1f}')
