import json
import os
import sys

output_path = os.environ['ERMINE_POST_ROUTE']
cell_timing_path = os.environ['ERMINE_CELL_TIMING']
route_factor = float(os.environ.get('ERMINE_HOLD_ROUTE_FACTOR', '0.5'))
hold_margin = float(os.environ.get('ERMINE_HOLD_MARGIN', '0'))

FLOP = 'TRELLIS_FF'
PASS_THROUGH = {'TRELLIS_COMB', 'TRELLIS_RAMW', 'DCCA'}
DATA_PINS = ('DI', 'M', 'CE', 'LSR')
CONSTANT_NETS = {'$PACKER_GND_NET', '$PACKER_VCC_NET'}


# slice and block RAM figures from the trellis timing database, in ps (fast, typical, slow)
with open(cell_timing_path) as handle:
    cell_timing = json.load(handle)
slice_arcs = cell_timing['SLOGICB']
clock_to_q = [arc['rising'] for arc in slice_arcs
              if arc.get('type') == 'IOPath' and arc.get('from_pin') == 'CLK']
clock_to_q_fast = min(value[0] for value in clock_to_q)
clock_to_q_slow = max(value[2] for value in clock_to_q)
logic_slow = max(arc['rising'][2] for arc in slice_arcs
                 if arc.get('type') == 'IOPath' and arc.get('from_pin') != 'CLK')
hold_slow = {}
for arc in slice_arcs:
    if arc.get('type') == 'SetupHold':
        pin = arc['pin'].rstrip('01')
        hold_slow[pin] = max(hold_slow.get(pin, 0), arc['hold'][2])

bram_hold_slow = {}
for arc in cell_timing['DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG']:
    if arc.get('type') == 'SetupHold':
        pin = arc['pin'].rstrip('0123456789')
        bram_hold_slow[pin] = max(bram_hold_slow.get(pin, 0), arc['hold'][2])
bram_hold_unknown = max(bram_hold_slow.values())


def parameter(cell, name, default):
    for key, value in cell.params:
        if key == name:
            return str(value)
    return default


def width(cell, name):
    # yosys writes integer parameters as 32 binary digits
    text = parameter(cell, name, '18')
    return int(text, 2) if len(text) == 32 and set(text) <= {'0', '1'} else int(text)


def bram_side(pin, cell=None):
    # DOA3, ADB12, OCEA and CSB0 all name their port by the letter before the digits, except
    # for 36-bit words, which port A writes through DIA and DIB and port B reads through DOA and DOB
    stem = pin.rstrip('0123456789')
    if stem[-1] not in 'AB':
        return None
    if cell is not None and stem in ('DOA', 'DOB') and width(cell, 'DATA_WIDTH_B') == 36:
        return 'B'
    if cell is not None and stem in ('DIA', 'DIB') and width(cell, 'DATA_WIDTH_A') == 36:
        return 'A'
    return stem[-1]


def bram_clock_to_out_fast(cell, side):
    key = f'DP16KD:REGMODE_A={parameter(cell, "REGMODE_A", "NOREG")},' \
          f'REGMODE_B={parameter(cell, "REGMODE_B", "NOREG")}'
    arcs = cell_timing[key]
    return min(arc['rising'][0] for arc in arcs if arc.get('type') == 'IOPath'
               and arc['from_pin'] == f'CLK{side}' and arc['to_pin'].startswith(f'DO{side}'))


def users_of(net):
    # the binding's iterator has no __iter__, so a plain for loop fails
    result = []
    iterator = iter(net.users)
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


sink_delay_cache = {}


def route_delay(net, cell_name, port_name):
    key = net.name
    if key not in sink_delay_cache:
        sink_delay_cache[key] = {(user.cell.name, user.port): ctx.getNetinfoRouteDelay(net, user)
                                 for user in users_of(net)}
    return sink_delay_cache[key].get((cell_name, port_name), 0)


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name:
            return port.net
    return None


# every flop source of a net: (min route, max route, logic levels, through memory)
# carry chains recurse once per bit, and a cut-off cone would be cached short
MAXIMUM_DEPTH = 2000
sys.setrecursionlimit(20000)
cone_cache = {}
not_analysed = {}


def sources(net, depth=0):
    if net.name in cone_cache:
        return cone_cache[net.name]
    cone_cache[net.name] = {}
    found = {}
    driver = net.driver.cell
    if driver is None or net.name in CONSTANT_NETS:
        pass
    elif driver.type == FLOP:
        found[driver.name] = (0, 0, 0, False)
    elif driver.type == 'DP16KD' and bram_side(net.driver.port, driver):
        found[f'bram:{driver.name}:{bram_side(net.driver.port, driver)}'] = (0, 0, 0, False)
    elif driver.type in PASS_THROUGH and depth < MAXIMUM_DEPTH:
        write_clock = port_net(driver, 'WCK')
        for port_name, port in driver.ports:
            if str(port.type) != 'PortType.PORT_IN' or port.net is None or port_name in ('WCK', 'CLK'):
                continue
            hop = route_delay(port.net, driver.name, port_name)
            if write_clock is not None and port_name.startswith('W'):
                # distributed RAM write side: the crossing starts at the stored word, clocked by WCK
                source = f'memory:{driver.name}@{write_clock.name}'
                found[source] = (hop, hop, 0, True)
                continue
            for source, (low, high, levels, through) in sources(port.net, depth + 1).items():
                candidate = (low + hop, high + hop, levels + 1, through)
                if source in found:
                    old = found[source]
                    candidate = (min(old[0], candidate[0]), max(old[1], candidate[1]),
                                 max(old[2], candidate[2]), old[3] or candidate[3])
                found[source] = candidate
    else:
        not_analysed[driver.type] = not_analysed.get(driver.type, 0) + 1
    cone_cache[net.name] = found
    return found


flops = {}
brams = {}
for name, cell in ctx.cells:
    if cell.type == FLOP:
        clock = port_net(cell, 'CLK')
        flops[name] = (cell, clock)
    elif cell.type == 'DP16KD':
        brams[name] = cell


def clock_arrival(source):
    # clock net, clock arrival and fast clock-to-out of a launching cell
    if source.startswith('memory:'):
        return source.rsplit('@', 1)[1], None, None
    if source.startswith('bram:'):
        _, name, side = source.split(':')
        clock = port_net(brams[name], f'CLK{side}')
        if clock is None:
            return None, 0, 0
        return clock.name, route_delay(clock, name, f'CLK{side}'), bram_clock_to_out_fast(brams[name], side)
    cell, clock = flops[source]
    if clock is None:
        return None, 0, 0
    return clock.name, route_delay(clock, source, 'CLK'), clock_to_q_fast


# nextpnr-ecp5 reports setup only, so hold is checked here from the routed delays as fast clock-to-q
# plus scaled routing less the slow hold time, with logic delays taken as zero
# capture pins: flop data inputs and block RAM inputs, each with its clock pin and hold time
captures = []
for name, (cell, clock) in flops.items():
    for pin in DATA_PINS:
        captures.append((name, cell, pin, 'CLK', hold_slow.get(pin, 0)))
for name, cell in brams.items():
    for pin, port in cell.ports:
        side = bram_side(pin, cell)
        if str(port.type) != 'PortType.PORT_IN' or side is None or pin.startswith('CLK'):
            continue
        hold = bram_hold_slow.get(pin.rstrip('0123456789'), bram_hold_unknown)
        captures.append((name, cell, pin, f'CLK{side}', hold))


hold = {}
crossings = []
insertion = {}
for name, cell, pin, clock_pin, hold_time in captures:
    clock = port_net(cell, clock_pin)
    net = port_net(cell, pin)
    if clock is None or net is None or net.name in CONSTANT_NETS:
        continue
    capture_clock = clock.name
    capture_arrival = route_delay(clock, name, clock_pin)
    low_high = insertion.setdefault(capture_clock, [capture_arrival, capture_arrival])
    low_high[0] = min(low_high[0], capture_arrival)
    low_high[1] = max(low_high[1], capture_arrival)
    last_hop = route_delay(net, name, pin)
    cone = sources(net)
    for source, (low, high, levels, through) in cone.items():
        launch_clock, launch_arrival, launch_delay = clock_arrival(source)
        if launch_clock is None:
            continue
        if launch_clock == capture_clock and launch_arrival is not None:
            slack = (launch_delay + route_factor * (low + last_hop)
                     - hold_time - (capture_arrival - launch_arrival) - hold_margin)
            entry = hold.setdefault(capture_clock, {'paths': 0, 'violations': 0, 'worst_ps': None})
            entry['paths'] += 1
            if slack < 0:
                entry['violations'] += 1
            if entry['worst_ps'] is None or slack < entry['worst_ps']:
                entry['worst_ps'] = round(slack, 1)
                entry['worst_from'] = source
                entry['worst_to'] = f'{name}.{pin}'
        elif launch_clock != capture_clock:
            route = high + last_hop
            # gates fed by one flop alone cannot glitch, so they count as buffers
            if through:
                kind = 'memory'
            elif levels == 0:
                kind = 'direct'
            elif len(cone) == 1:
                kind = 'buffered'
            else:
                kind = 'logic'
            crossings.append({
                'from': source, 'to': f'{name}.{pin}', 'net': net.name,
                'launch_clock': launch_clock, 'capture_clock': capture_clock,
                'kind': kind, 'levels': levels, 'route_ps': route,
                'delay_ps': clock_to_q_slow + route + levels * logic_slow,
            })

placement = []
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    placement.append([name, cell.type, location.x, location.y])

result = {
    'parameters': {
        'route_factor': route_factor, 'hold_margin_ps': hold_margin, 'clock_to_q_fast_ps': clock_to_q_fast,
        'clock_to_q_slow_ps': clock_to_q_slow, 'logic_slow_ps': logic_slow, 'hold_slow_ps': hold_slow,
        'bram_hold_slow_ps': bram_hold_slow,
    },
    'hold': hold,
    'clock_insertion_ps': insertion,
    'crossings': sorted(crossings, key=lambda item: (item['launch_clock'], item['capture_clock'], item['to'])),
    'not_analysed_drivers': not_analysed,
    'placement': placement,
}
with open(output_path, 'w') as handle:
    json.dump(result, handle, indent=1)
print(f'post-route: {len(flops)} flops, {len(brams)} block RAMs, {sum(entry["paths"] for entry in hold.values())} hold paths, '
      f'{len(crossings)} crossing connections written to {output_path}')
