#!/usr/bin/env python3
import copy
import json

netlist = {"modules": {"top": {
    "attributes": {"top": "00000000000000000000000000000001"},
    "cells": {
        "core_register": {"type": "TRELLIS_FF", "parameters": {},
                          "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                          "connections": {"CLK": [3], "DI": [10], "Q": [11]}},
        "fast_register": {"type": "TRELLIS_FF", "parameters": {},
                          "port_directions": {"CLK": "input", "M": "input", "Q": "output"},
                          "connections": {"CLK": [2], "M": [11], "Q": [10]}},
        "block": {"type": "DP16KD",
                  "parameters": {"DATA_WIDTH_A": "00000000000000000000000000100100", "REGMODE_A": "OUTREG",
                                 "REGMODE_B": "OUTREG", "CLKAMUX": "INV"},
                  "port_directions": {"CLKA": "input", "CLKB": "input"},
                  "connections": {"CLKA": [2], "CLKB": [2]}},
    },
    "netnames": {"$glbnet$clk_core2x": {"hide_name": 0, "bits": [2]},
                 "$glbnet$clk_core": {"hide_name": 0, "bits": [3]},
                 "core_to_fast": {"hide_name": 0, "bits": [11]},
                 "fast_to_core": {"hide_name": 0, "bits": [10]}},
}}}
clocks = {"$glbnet$clk_core": {"core_register/CLK": 0.15},
          "$glbnet$clk_core2x": {"fast_register/CLK": 0.15, "block/CLKA": 0.15, "block/CLKB": 0.15}}


def net(name, driver, launch, endpoints):
    return {"net": name, "driver": driver, "port": "Q", "event": launch, "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": capture, "delay": delay}
                          for cell, port, capture, delay in endpoints]}


good = {"fmax": {}, "detailed_net_timings": [
    net("core_to_fast", "core_register", "posedge $glbnet$clk_core",
        [("fast_register", "M", "posedge $glbnet$clk_core2x", [0.9, 1.2])]),
    net("fast_to_core", "fast_register", "posedge $glbnet$clk_core2x",
        [("core_register", "DI", "posedge $glbnet$clk_core", [1.0, 3.0])]),
    net("address", "address_mux", "posedge $glbnet$clk_core",
        [("block", "ADB5", "posedge $glbnet$clk_core2x", [2.0, 4.0])]),
    net("write_data", "apply_register", "posedge $glbnet$clk_core",
        [("block", "DIA0", "negedge $glbnet$clk_core2x", [1.5, 3.5])]),
    net("same_clock", "core_register", "posedge $glbnet$clk_core",
        [("core_register", "DI", "posedge $glbnet$clk_core", [0.5, 9.0])]),
]}


def variant(change):
    report = copy.deepcopy(good)
    change(report)
    return report


def set_delay(index, delay):
    def change(report):
        report["detailed_net_timings"][index]["endpoints"][0]["delay"] = delay
    return change


cases = {
    "good": good,
    "late_arrival": variant(set_delay(0, [0.9, 9.8])),
    "early_arrival": variant(set_delay(1, [0.3, 3.0])),
    "late_half_cycle": variant(set_delay(3, [1.5, 4.9])),
    "no_net_timings": {"fmax": {}},
    "no_crossings": {"fmax": {}, "detailed_net_timings": [good["detailed_net_timings"][4]]},
    "unknown_pin": variant(lambda report: report["detailed_net_timings"][0]["endpoints"][0].update(port="WRE")),
}

# every file names its generator
for name, content in [("netlist", netlist), ("clocks", clocks)] + list(cases.items()):
    content = dict(content, generator="tests/cases/fpga/crossings/make_cases.py")
    with open(f"{name}.json", "w") as handle:
        json.dump(content, handle, indent=1)
