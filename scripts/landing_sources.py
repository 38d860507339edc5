import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: landing_sources.py BOUNDARY PITCH_UM")
boundary_file, pitch = sys.argv[1], float(sys.argv[2])
if pitch <= 0:
    sys.exit("landing_sources: the pitch must be positive")

STRAPS = re.compile(
    r"straps (\S+) (\S+) count (\d+) width \S+ pitch (\S+) first (\S+) last (\S+) from (\S+) to (\S+)$"
)

straps = {}
with open(boundary_file) as report:
    for number, line in enumerate(report, 1):
        line = line.strip()
        if line.startswith(("pins ", "clearance ")):
            continue
        found = STRAPS.match(line)
        if not found:
            sys.exit(f"landing_sources: {boundary_file}:{number}: unparsed line: {line}")
        net, layer, count, strap_pitch, first, last, bottom, top = found.groups()
        straps[net] = (layer, int(count), float(strap_pitch), float(first), float(last), float(bottom), float(top))
for net in ("VDD", "VSS"):
    if net not in straps:
        sys.exit(f"landing_sources: {boundary_file} has no straps of {net}")

# one feed point where each chip strap of the given pitch crosses a block strap, the rows centred on the straps' length
print('include = "signoff/gannet_sf.toml"')
print('name = "gannet_sf"')
print()
print("[power]")
for net in ("VDD", "VSS"):
    layer, count, strap_pitch, first, last, bottom, top = straps[net]
    if abs(first + (count - 1) * strap_pitch - last) > 0.01:
        sys.exit(f"landing_sources: the {net} straps do not run evenly from {first} to {last}")
    rows = int((top - bottom) // pitch) + 1
    if rows < 2:
        sys.exit(f"landing_sources: a pitch of {pitch} um crosses the {net} straps only once")
    start = bottom + (top - bottom - (rows - 1) * pitch) / 2
    points = [
        f'["{layer}", {first + strap * strap_pitch:.2f}, {start + row * pitch:.2f}]'
        for strap in range(count)
        for row in range(rows)
    ]
    print(f"sources.{net} = [{', '.join(points)}]")
