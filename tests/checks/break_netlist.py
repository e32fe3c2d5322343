# ============================================================================
# break_netlist.py : netlist copy with cell pins tied to constants
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--tie", required=True, action="append", help="INSTANCE/PIN=0 or INSTANCE/PIN=1")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

for tie in arguments.tie:
    match = re.match(r"(.+)/(\w+)=([01])$", tie)
    if match is None:
        sys.exit(f"break_netlist: --tie {tie} is not INSTANCE/PIN=0|1")
    instance, pin, value = match.groups()

    # Escaped instance names end at the first white space
    header = re.compile(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\(")
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit(f"break_netlist: instance {instance} found {len(found)} times in {arguments.source}")
    start = found[0].end()
    end = text.index(";", start)
    body = text[start:end]
    connection = re.compile(r"\.(" + re.escape(pin) + r")\s*\(([^()]*)\)")
    if len(connection.findall(body)) != 1:
        sys.exit(f"break_netlist: pin {pin} of {instance} not connected once")
    body = connection.sub(lambda found: f".{found.group(1)}(1'b{value})", body)
    text = text[:start] + body + text[end:]
    print(f"break_netlist: {instance}/{pin} tied to {value}")

with open(arguments.target, "w") as handle:
    handle.write(f"// {arguments.source} with {', '.join(arguments.tie)}\n")
    handle.write(text)
