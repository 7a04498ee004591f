import json
import os

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "SCLK", "WCK", "CLKI"}


def driver_delay(net, depth=0):
    # a global buffer in front of the net adds the delay of its own input net
    driver = net.driver
    if driver is None or driver.cell is None or depth > 4:
        return 0
    if driver.cell.type != "DCCA":
        return 0
    for port_name, port in list(driver.cell.ports):
        if str(port_name) == "CLKI" and port.net is not None:
            upstream = port.net
            for user in list(upstream.users):
                if user.cell.name == driver.cell.name and str(user.port) == "CLKI":
                    return ctx.getNetinfoRouteDelay(upstream, user) + driver_delay(upstream, depth + 1)
    return 0


sinks = {}
for name, net in list(ctx.nets):
    users = [user for user in list(net.users) if str(user.port) in CLOCK_PORTS and user.cell.type != "DCCA"]
    if not users:
        continue
    base = driver_delay(net)
    sinks[name] = {
        f"{user.cell.name}/{user.port}": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user) + base)
        for user in users
    }

with open(os.environ["CLOCK_SINKS_OUT"], "w") as handle:
    json.dump(sinks, handle, indent=1, sort_keys=True)
