#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

INTERFACES = {
    "usb": r"usb_(data\[\d+\]|rxf_n|txe_n|rd_n|wr_n|oe_n|siwu_n)",
    "rgmii_receive": r"rgmii_(rxd|rx_ctl)\[\d+\]",
    "rgmii_transmit": r"rgmii_(txc|txd|tx_ctl)\[\d+\]",
    "sdram": r"sdram_[a-z_]+(\[\d+\])?",
}
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
CONSTANTS = ("$PACKER_VCC", "$PACKER_GND")
ROUTED_LINE = "Info: Routing complete."

# a register reaches a pad through route-through luts only, one connected
# input each, and never through more than this many
BUFFER_DEPTH = 4


class FigureError(Exception):
    pass


def load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError, UnicodeDecodeError) as error:
        raise FigureError(f"cannot read {what} {path}: {error}")


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


class Netlist:
    def __init__(self, routed):
        modules = routed.get("modules") if isinstance(routed, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise FigureError("the routed netlist must hold exactly one module")
        self.cells = next(iter(modules.values())).get("cells", {})
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for bit in cell.get("connections", {}).get(port, []):
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def bits(self, name, port):
        return [bit for bit in self.cells[name].get("connections", {}).get(port, []) if isinstance(bit, int)]

    def single_input(self, name):
        inputs = [bit for port in "ABCD" for bit in self.bits(name, port)]
        return inputs[0] if len(inputs) == 1 else None

    def register_behind(self, bit, pin):
        path = []
        for _ in range(BUFFER_DEPTH + 1):
            name, port = self.drivers.get(bit, (None, None))
            if name is None:
                raise FigureError(f"{pin}: a net has no driver")
            kind = self.cells[name]["type"]
            if kind == "TRELLIS_FF":
                return name, path
            if kind != "TRELLIS_COMB" or self.single_input(name) is None:
                raise FigureError(f"{pin}: driven by {kind} {name}, not by a register through buffers")
            path.append(name)
            bit = self.single_input(name)
        raise FigureError(f"{pin}: more than {BUFFER_DEPTH} buffers between the register and the pad")

    def registers_after(self, bit, pin, depth=0):
        found = []
        for name, port in self.users.get(bit, []):
            kind = self.cells[name]["type"]
            if kind == "TRELLIS_FF":
                found.append(name)
            elif kind == "TRELLIS_COMB" and self.single_input(name) is not None and depth < BUFFER_DEPTH:
                for out in self.bits(name, "F"):
                    found += self.registers_after(out, pin, depth + 1)
            elif kind not in IO_REGISTERS:
                raise FigureError(f"{pin}: pad input reaches {kind} {name}, not a register through buffers")
        return found


def insertion_index(clocks):
    if not isinstance(clocks, dict) or not clocks:
        raise FigureError("clock insertion file holds no clock")
    index = {}
    for net, sinks in clocks.items():
        if not isinstance(sinks, dict):
            raise FigureError(f"clock insertion file: {net} is not a table of sinks")
        for sink, delay in sinks.items():
            if not isinstance(delay, (int, float)):
                raise FigureError(f"clock insertion file: {net} {sink} has no number")
            index[sink] = (clock_name(net), float(delay))
    return index


def arrival_index(report, cells):
    timings = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not isinstance(timings, list) or not timings:
        raise FigureError("report has no detailed net timings (--detailed-timing-report)")
    index = {}
    for net in timings:
        for endpoint in net.get("endpoints", []):
            if endpoint.get("cell") in cells:
                delay = endpoint.get("delay")
                if not isinstance(delay, list) or len(delay) != 2:
                    raise FigureError(f"report: endpoint {endpoint.get('cell')}.{endpoint.get('port')} has no delay pair")
                key = (endpoint["cell"], endpoint.get("port"))
                index[key] = {"driver": net.get("driver"), "driver_port": net.get("port"),
                              "launch": net.get("event"), "fast": delay[0], "slow": delay[1]}
    return index


def clocked(insertions, cell, what):
    sink = f"{cell}/CLK"
    if sink not in insertions:
        raise FigureError(f"{what}: no clock insertion delay for {sink}")
    clock, delay = insertions[sink]
    return {"cell": cell, "clock": clock, "insertion": round(delay, 3)}


def pin_figures(netlist, insertions, arrivals, pin):
    io_name = f"{pin}$tr_io"
    io = netlist.cells[io_name]
    entry = {"pin": pin, "site": io.get("attributes", {}).get("LOC", ""),
             "io_type": io.get("attributes", {}).get("IO_TYPE", ""),
             "direction": io.get("parameters", {}).get("DIR", "")}

    # register in the pad's i/o cell
    register = netlist.cells.get(f"{io_name}$IOL")
    if register is not None:
        parameters = register.get("parameters", {})
        entry["register"] = clocked(insertions, f"{io_name}$IOL", pin)
        entry["register"].update({"type": register["type"], "mode": parameters.get("MODE", "NONE"),
                                  "taps": int(parameters.get("DELAY.DEL_VALUE", "0") or "0", 2)})
        pad = arrivals.get((f"{io_name}$IOL", "DI"))
        if pad is not None and pad["driver"] == f"{io_name}$IOL":
            entry["pad_to_register"] = {"fast": round(pad["fast"], 3), "slow": round(pad["slow"], 3)}

    # fabric registers at the pad, through route-through luts only
    fabric = []
    for port in ("I", "T"):
        bits = netlist.bits(io_name, port)
        if not bits or netlist.drivers.get(bits[0], (None,))[0] in CONSTANTS:
            continue
        name, buffers = netlist.register_behind(bits[0], f"{pin} {port}")
        arrival = arrivals.get((io_name, port))
        if arrival is None:
            raise FigureError(f"{pin}: report has no arrival at the pad's {port} input")
        item = clocked(insertions, name, pin)
        item.update({"pad_port": port, "buffers": len(buffers),
                     "arrival": {"fast": round(arrival["fast"], 3), "slow": round(arrival["slow"], 3)}})
        fabric.append(item)
    for bit in netlist.bits(io_name, "O"):
        for name in netlist.registers_after(bit, pin):
            item = clocked(insertions, name, pin)
            item["pad_port"] = "O"
            fabric.append(item)
    if fabric:
        entry["fabric"] = fabric

    if register is None and not fabric:
        driven = [port for port in ("I", "T") if netlist.bits(io_name, port)]
        if any(netlist.drivers.get(netlist.bits(io_name, port)[0], (None,))[0] not in CONSTANTS for port in driven) \
                or netlist.bits(io_name, "O"):
            raise FigureError(f"{pin}: neither an i/o register nor a fabric register at the pad")
        entry["constant"] = True
    return entry


def spread(values, name):
    return {f"{name}.early": {"fast": min(value["fast"] for value in values),
                              "slow": min(value["slow"] for value in values)},
            f"{name}.late": {"fast": max(value["fast"] for value in values),
                             "slow": max(value["slow"] for value in values)}}


def summary(interface, pins):
    figures = {f"{interface}.pins": {"value": len(pins)},
               f"{interface}.registers": {"value": sum("register" in pin for pin in pins)},
               f"{interface}.fabric_registers": {"value": len({item["cell"] for pin in pins
                                                               for item in pin.get("fabric", [])})}}

    # nextpnr gives one insertion delay a sink, the same at both corners
    clocked_cells = [pin["register"] for pin in pins if "register" in pin]
    clocked_cells += [item for pin in pins for item in pin.get("fabric", [])]
    if clocked_cells:
        delays = [{"fast": item["insertion"], "slow": item["insertion"]} for item in clocked_cells]
        figures.update(spread(delays, f"{interface}.insertion"))
        for clock in sorted({item["clock"] for item in clocked_cells}):
            delays = [{"fast": item["insertion"], "slow": item["insertion"]}
                      for item in clocked_cells if item["clock"] == clock]
            figures.update(spread(delays, f"{interface}.{clock}.insertion"))

    pads = [pin["pad_to_register"] for pin in pins if "pad_to_register" in pin]
    if pads:
        figures.update(spread(pads, f"{interface}.pad_to_register"))
    for port, name in (("T", "enable_arrival"), ("I", "output_arrival")):
        values = [item["arrival"] for pin in pins for item in pin.get("fabric", []) if item["pad_port"] == port]
        if values:
            figures.update(spread(values, f"{interface}.{name}"))
    return figures


def extract(folder, name):
    folder = Path(folder)
    paths = {what: folder / what for what in ("routed.json", "pnr_report.json", "clocks.json", "pnr.log")}
    for what, path in paths.items():
        if not path.is_file():
            raise FigureError(f"{path} not found")
    try:
        log = paths["pnr.log"].read_text(errors="replace")
    except OSError as error:
        raise FigureError(f"cannot read {paths['pnr.log']}: {error}")
    if ROUTED_LINE not in log.splitlines():
        raise FigureError(f"{paths['pnr.log']} has no line '{ROUTED_LINE}', so the run did not finish routing")

    netlist = Netlist(load(paths["routed.json"], "routed netlist"))
    insertions = insertion_index(load(paths["clocks.json"], "clock insertion file"))
    io_cells = {cell for cell, data in netlist.cells.items() if data["type"] in IO_REGISTERS + ("TRELLIS_IO",)}
    arrivals = arrival_index(load(paths["pnr_report.json"], "report"), io_cells)

    pins = sorted(cell[:-len("$tr_io")] for cell, data in netlist.cells.items()
                  if data["type"] == "TRELLIS_IO" and cell.endswith("$tr_io"))
    if not pins:
        raise FigureError("routed netlist has no I/O buffers")
    grouped = {interface: [] for interface in INTERFACES}
    others = []
    for pin in pins:
        interface = next((key for key, pattern in INTERFACES.items() if re.fullmatch(pattern, pin)), None)
        if interface is None:
            others.append(pin)
        else:
            grouped[interface].append(pin_figures(netlist, insertions, arrivals, pin))

    figures = {}
    for interface, items in grouped.items():
        if items:
            figures.update(summary(interface, items))
    if not figures:
        raise FigureError("no pin of any interface in the routed netlist")
    return {"generator": "scripts/io/routed_figures.py", "run": name,
            "inputs": {what: digest(path) for what, path in paths.items()},
            "figures": figures, "interfaces": {key: value for key, value in grouped.items() if value},
            "without_budget": others}


def show(result):
    lines = [f"run {result['run']}"]
    for key, figure in result["figures"].items():
        if "value" in figure:
            lines.append(f"{key:<44} {figure['value']}")
        else:
            lines.append(f"{key:<44} fast {figure['fast']:6.3f}  slow {figure['slow']:6.3f} ns")
    lines.append(f"pins without a budget: {len(result['without_budget'])}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="routed clock insertion and pad delays of the external interfaces")
    parser.add_argument("folder", help="routed run: routed.json, pnr_report.json, clocks.json, pnr.log")
    parser.add_argument("--output", required=True, help="figures as JSON")
    parser.add_argument("--name", help="name of the run, the folder name by default")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    try:
        result = extract(arguments.folder, arguments.name or Path(arguments.folder).resolve().name)
    except FigureError as error:
        print(f"routed_figures: {error}")
        print("routed_figures: could not extract the figures")
        return 2
    output.write_text(json.dumps(result, indent=1) + "\n")
    print(show(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
