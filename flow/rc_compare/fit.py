# ============================================================================
# fit.py : layer R and C from global-route lengths
# ============================================================================
import os, pickle, sys
import numpy as np
sys.path.insert(0, os.path.dirname(__file__))
from analyse import read_nets, classes

import os
W = os.environ.get('RC_DIR', 'build/rc_compare')
layers = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
stock_r = dict(M2=4.62311E-02, M3=3.63251E-02, M4=2.03083E-02, M5=1.93005E-02, M6=1.18619E-02, M7=1.25311E-02)
stock_c = dict(M2=1.84542E-01, M3=1.53955E-01, M4=1.89434E-01, M5=1.71593E-01, M6=1.76146E-01, M7=1.47030E-01)
via_r = 0.0155  # kohm, mean of the platform's V1 to V6

rows = {}
header = None
for line in open(f'{W}/grt_layers.csv'):
    f = line.split()
    if f[0] == 'tool':
        header = f
        continue
    d = dict(zip(header, f))
    rows[d['net'].replace('\\', '')] = d
spef = pickle.load(open(f'{W}/ext_spef.pkl', 'rb'))
ext = read_nets('ext')
est = read_nets(sys.argv[1] if len(sys.argv) > 1 else 'grt0')
conn, sample = classes()

names = [n for n in rows if n in spef and n in ext and float(rows[n]['total_wl']) > 2]
L = np.array([[float(rows[n][f'{l}_wl']) for l in layers] for n in names])
V = np.array([float(rows[n]['#vias']) for n in names])
C = np.array([ext[n][0] for n in names])           # fF, coupling grounded
R = np.array([spef[n]['res'] for n in names]) / 1e3  # kohm
Ce = np.array([est[n][0] for n in names]); Re = np.array([est[n][2] for n in names]) / 1e3 if est else None
cls = [sample.get(n, '?') for n in names]
print(f'{len(names)} nets with global routes over 2 um, {L.sum():.0f} um')
print('length by layer (um):', {l: round(L[:, i].sum()) for i, l in enumerate(layers)})

def nnls_ridge(A, b, prior, weight):
    # least squares with a pull toward the prior, by relative error, then clipped at zero
    scale = prior.copy()
    As = A * scale
    w = np.ones_like(b) / np.mean(b)
    Aw = As * w[:, None]; bw = b * w
    lam = weight * len(b)
    M = Aw.T @ Aw + lam * np.eye(len(prior))
    k = np.linalg.solve(M, Aw.T @ bw + lam * np.ones(len(prior)))
    return np.maximum(k, 0.2) * prior

pc = np.array([stock_c[l] for l in layers]); pr = np.array([stock_r[l] for l in layers])
c_fit = nnls_ridge(L, C, pc, 0.02)
r_fit = nnls_ridge(L, R - V * via_r, pr, 0.02)
print(f'{"layer":6s} {"C stock":>8s} {"C fit":>8s} {"R stock":>9s} {"R fit":>9s}  (fF/um, kohm/um)')
for i, l in enumerate(layers):
    print(f'{l:6s} {pc[i]:8.4f} {c_fit[i]:8.4f} {pr[i]:9.5f} {r_fit[i]:9.5f}')
for label, cp, rp in (('stock', pc, pr), ('fit', c_fit, r_fit)):
    cm = L @ cp; rm = L @ rp + V * via_r
    print(f'{label}: model C/ext {cm.sum() / C.sum():.3f} (median {np.median(cm / C):.3f}), R/ext {rm.sum() / R.sum():.3f} (median {np.median(rm / R):.3f})')
    for c in sorted(set(cls)):
        m = np.array([x == c for x in cls])
        print(f'   {c:20s} {m.sum():5d}  C {cm[m].sum() / C[m].sum():.3f}  R {rm[m].sum() / R[m].sum():.3f}')
print(f'estimate in session: C/ext {Ce.sum() / C.sum():.3f}, R/ext {Re.sum() / R.sum():.3f}')
np.save(f'{W}/fit_abs.npy', np.array([c_fit, r_fit]))
