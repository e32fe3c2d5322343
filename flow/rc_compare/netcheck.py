# ============================================================================
# netcheck.py : net-for-net check of database and SPEF
# ============================================================================
import pickle, collections
import os
W = os.environ.get('RC_DIR', 'build/rc_compare')
spef = pickle.load(open(f'{W}/ext_spef.pkl', 'rb'))
odb = {}
for line in open(f'{W}/odb_conn.tsv'):
    name, kind, hpwl, terms = line.rstrip('\n').split('\t')
    odb[name.replace('\\', '')] = set(t.replace('\\', '') for t in terms.split())
only_odb = [n for n in odb if n not in spef]
only_spef = [n for n in spef if n not in odb]
differ = [n for n in odb if n in spef and odb[n] != set(spef[n]['conn'])]
print(f'odb nets {len(odb)}, spef nets {len(spef)}, same connections {len(odb) - len(only_odb) - len(differ)}')
print(f'only in odb {len(only_odb)}: pins {collections.Counter(len(odb[n]) for n in only_odb)}')
print(f'only in spef {len(only_spef)}: {only_spef[:5]}')
print(f'differing {len(differ)}: {[(n, sorted(odb[n] ^ set(spef[n]["conn"]))[:4]) for n in differ[:5]]}')
