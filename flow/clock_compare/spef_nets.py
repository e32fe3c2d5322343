# ============================================================================
# spef_nets.py : wire C and R of named SPEF nets
# ============================================================================
import sys, re
def read(path, wanted):
    names = {}; result = {}
    net = None; section = None
    cunit = 1e3
    runit = 1.0
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                v, u = line.split()[1:3]; cunit = float(v) * {'PF': 1e3, 'FF': 1.0}[u.upper()]
            elif line.startswith('*R_UNIT'):
                v, u = line.split()[1:3]; runit = float(v) * {'OHM': 1.0, 'KOHM': 1e3}[u.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line.startswith('*') and not line.startswith('*D_NET') and line[1:2].isdigit():
                key, name = line.split(None, 1); names[key] = name.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                section = None
                key, cap = line.split()[1:3]
                name = names.get(key, key).replace('\\', '')
                net = name if name in wanted else None
                if net: result[net] = [float(cap) * cunit, 0.0]
            elif net and line.startswith('*RES'):
                section = 'res'
            elif net and line.startswith('*CAP'):
                section = 'cap'
            elif net and line.startswith('*END'):
                net = None; section = None
            elif net and section == 'res':
                parts = line.split()
                if len(parts) == 4: result[net][1] += float(parts[3]) * runit
    return result
