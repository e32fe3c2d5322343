# ============================================================================
# break_views.py : hand-off view copies with one fault each
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", choices=("gds", "lef", "liberty", "netlist", "power_netlist", "spef", "sdc"))
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()


def read():
    with open(arguments.source) as handle:
        return handle.read()


def write(text, fault):
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"break_views: {arguments.target}, {fault}")


def once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"break_views: {what} not found in {arguments.source}")
    return text


# ============================================================================
# Faults
# ============================================================================
# The GDS loses the definition of a cell that it places.
if arguments.view == "gds":
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.source)
    cell = layout.cell("TAPCELL_ASAP7_75t_R")
    cell.clear()
    cell.ghost_cell = True
    layout.write(arguments.target)
    print(f"break_views: {arguments.target}, TAPCELL_ASAP7_75t_R placed but not defined")

# The LEF loses one signal pin.
elif arguments.view == "lef":
    write(once(r"^  PIN fft_valid\n.*?^  END fft_valid\n", "", read(), "PIN fft_valid"), "pin fft_valid removed")

# The Liberty loses the closing brace of one pin.
elif arguments.view == "liberty":
    write(once(r'(pin\("fft_valid"\) \{.*?)\n    \}\n', r"\1\n", read(), 'pin("fft_valid")'),
          "pin fft_valid left open")

# The netlist places a cell that the kit does not have.
elif arguments.view == "netlist":
    write(once(r"^(\s*)TIELOx1_ASAP7_75t_(\w+) ", r"\1TIELOx1_ASAP7_75t_MISSING ", read(), "a TIELO cell"),
          "one tie cell of an unknown type")

# One cell's supply pin goes to a net of its own.
elif arguments.view == "power_netlist":
    write(once(r"^(\s*TIELOx1_ASAP7_75t_\w+ \S+ \(.*?)\.VDD\(VDD\)", r"\1.VDD(VDD_OPEN)", read(), "a TIELO cell's VDD"),
          "one tie cell's VDD on a net of its own")

# The SPEF loses the parasitics of one net that has loads.
elif arguments.view == "spef":
    text = read()
    for found in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.S | re.M):
        if re.search(r"^\*I \S+ I\b", found.group(0), re.M):
            name = found.group(0).split()[1]
            write(text[:found.start()] + text[found.end():], f"net {name} removed")
            break
    else:
        sys.exit(f"break_views: no loaded net in {arguments.source}")

# The SDC names a port that the netlist does not have.
elif arguments.view == "sdc":
    write(read() + "set_load 5 [get_ports fft_missing]\n", "a load on a port that does not exist")
