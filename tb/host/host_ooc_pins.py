# nextpnr pre-pack script for the host_ooc harness: clock targets and USB pad sites
import re

ctx.addClock("host_clk", 80)
ctx.addClock("core_clk", 73)

# Pin sites and I/O settings, read from the design's own constraints
settings = {}
with open("constraints/kinabalu.lpf") as lpf:
    for line in lpf:
        locate = re.match(r'\s*LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if locate:
            settings.setdefault(locate.group(1), {})["LOC"] = locate.group(2)
        iobuf = re.match(r'\s*IOBUF PORT "([^"]+)" (.*);', line)
        if iobuf:
            for key, value in re.findall(r"(\w+)=(\w+)", iobuf.group(2)):
                settings.setdefault(iobuf.group(1), {})[key] = value

# Out of context the pads keep their instance names, so each is matched through its port net
pads = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    port = cell.ports["B"].net.name
    pin = settings.get(port, {})
    if "LOC" not in pin or "IO_TYPE" not in pin:
        raise RuntimeError(f"pad {name} on {port} has no site or I/O type in constraints/kinabalu.lpf")
    for key, value in pin.items():
        cell.setAttr(key, value)
    print(f"pad {name}: {port} at {pin['LOC']}")
    pads += 1

if pads != 14:
    raise RuntimeError(f"expected the 14 USB FIFO pads, found {pads}")
