# ============================================================================
# spef.py : per-net R, C and connections of a SPEF
# ============================================================================
import sys, pickle, gzip

def parse(path):
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace('\\', '')
                current = {'total': float(fields[2]) * cap_scale, 'ground': 0.0, 'coupling': 0.0,
                           'res': 0.0, 'nres': 0, 'conn': []}
                nets[name] = current
                section = None
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
                current = None
            elif line.startswith('*PORTS') or line.startswith('*POWER') or line.startswith('*GROUND'):
                section = None
            elif section == 'map' and line.startswith('*'):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == 'conn':
                fields = line.split()
                ref = fields[1]
                if fields[0] == '*I':
                    inst, pin = ref.rsplit(':', 1)
                    inst = names.get(inst, inst).replace('\\', '')
                    current['conn'].append(f'{inst}:{pin}')
                else:
                    current['conn'].append(names.get(ref, ref).replace('\\', ''))
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    current['ground'] += float(fields[2]) * cap_scale
                else:
                    current['coupling'] += float(fields[3]) * cap_scale
            elif section == 'res':
                fields = line.split()
                current['res'] += float(fields[3]) * res_scale
                current['nres'] += 1
    return nets

if __name__ == '__main__':
    nets = parse(sys.argv[1])
    with open(sys.argv[2], 'wb') as handle:
        pickle.dump(nets, handle)
    print(len(nets), 'nets')
