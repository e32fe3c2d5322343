# ============================================================================
# scale_spef.py : clock nets of an estimate scaled to extraction
# ============================================================================
# usage: scale_spef.py nets.tsv in.spef out.spef
import sys
ratios = {'trunk': (1.34, 0.74), 'leaf_clk': (1.35, 1.24), 'leaf_axi': (1.20, 1.23), 'sram': (2.01, 1.38)}
cls = {}
parent = {l.split('\t')[0]: l.split('\t')[6] for l in open(sys.argv[1])}
def under_axi(n):
    while n in parent and n != '-':
        if n == 'axi_clk': return True
        n = parent[n]
    return False
for line in open(sys.argv[1]):
    p = line.rstrip('\n').split('\t')
    name, loads, buffers = p[0], int(p[7]), int(p[8])
    if name == 'clk': continue
    if name.startswith('u_') and name.endswith('_clk'): c = 'sram'
    elif buffers == loads: c = 'trunk'
    elif under_axi(name): c = 'leaf_axi'
    else: c = 'leaf_clk'
    cls[name] = c
names = {}; out = open(sys.argv[3], 'w'); net = None; section = None; count = {}
for line in open(sys.argv[2]):
    if line.startswith('*NAME_MAP'): section = 'map'
    elif section == 'map' and line.startswith('*') and line[1:2].isdigit():
        k, n = line.split(None, 1); names[k] = n.strip().replace('\\', '')
    if line.startswith('*D_NET'):
        section = None
        _, key, cap = line.split()[:3]
        name = names.get(key, key).replace('\\', '')
        net = cls.get(name)
        if net:
            count[net] = count.get(net, 0) + 1
            line = f"*D_NET {key} {float(cap)/ratios[net][0]:.6g}\n"
    elif net and line.startswith('*CAP'): section = 'cap'
    elif net and line.startswith('*RES'): section = 'res'
    elif net and line.startswith('*END'): net = None; section = None
    elif net and section in ('cap', 'res'):
        p = line.split()
        if section == 'cap' and len(p) in (3, 4):
            p[-1] = f"{float(p[-1])/ratios[net][0]:.6g}"; line = ' '.join(p) + '\n'
        elif section == 'res' and len(p) == 4:
            p[-1] = f"{float(p[-1])/ratios[net][1]:.6g}"; line = ' '.join(p) + '\n'
    out.write(line)
print(count)
