# reads the wire delays at the pins, I/O cells, edge clocks and PLLs from a routed netlist loaded in nextpnr-ecp5
import json
import os
import sys


def users_of(net):
    # the binding's iterator has no __iter__, so a plain for loop fails
    result = []
    iterator = iter(net.users)
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


def parameter(cell, name):
    for key, value in cell.params:
        if key == name:
            return str(value)
    return None


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name:
            return port.net
    return None


def into(cell, pins):
    delays = []
    for pin in pins:
        net = port_net(cell, pin)
        if net is None or net.name.startswith('$PACKER'):
            continue
        for user in users_of(net):
            if user.cell.name == cell.name and user.port == pin:
                delays.append(ctx.getNetinfoRouteDelay(net, user))
    return delays


def out_of(cell, pins):
    delays = []
    for pin in pins:
        net = port_net(cell, pin)
        if net is None:
            continue
        delays += [ctx.getNetinfoRouteDelay(net, user) for user in users_of(net)]
    return delays


def read_netlist():
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    def of_type(kind, mode=None, contains=''):
        return [cell for name, cell in sorted(cells.items()) if cell.type == kind and contains in name
                and (mode is None or parameter(cell, 'MODE') == mode)]

    data = ['TXDATA0', 'TXDATA1', 'TXDATA2', 'TXDATA3']
    samples = ['RXDATA0', 'RXDATA1', 'RXDATA2', 'RXDATA3']
    paths = {}

    def add(name, delays):
        paths.setdefault(name, []).extend(delays)

    # descriptor links
    for cell in of_type('ECLKSYNCB', contains='.receiver.'):
        add('forwarded clock pad to ECLKSYNCB', into(cell, ['ECLKI']))
        add('receive ECLKSYNCB stop', into(cell, ['STOP']))
    for cell in of_type('CLKDIVF', contains='.receiver.'):
        add('receive CLKDIVF reset', into(cell, ['RST']))
    for cell in of_type('IOLOGIC', 'IDDRXN'):
        add('data pad to DELAYF', into(cell, ['PADDI']))
        add('DELAYF to IDDRX2F', into(cell, ['DI']))
        add('IDDRX2F outputs to the first receive flops', out_of(cell, samples))
        add('receive flops to DELAYF controls', into(cell, ['MOVE', 'LOADN', 'DIRECTION']))
        add('receive reset to the IDDRX2F cells', into(cell, ['LSR']))

    # result links
    for cell in of_type('ECLKSYNCB', contains='.transmitter.'):
        add('PLL CLKOP to either result ECLKSYNCB', into(cell, ['ECLKI']))
        add('edge clock stop to both ECLKSYNCB cells', into(cell, ['STOP']))
    for cell in of_type('TRELLIS_ECLKBUF', contains='.transmitter.'):
        add('gearing ECLKSYNCB to the edge clock', into(cell, ['ECLKI']))
        add('edge clock to the ODDRX2F cells', out_of(cell, ['ECLKO']))
    for cell in of_type('CLKDIVF', contains='.transmitter.'):
        add('divider ECLKSYNCB to the CLKDIVF', into(cell, ['CLKI']))
        add('CLKDIVF to its DCCA', out_of(cell, ['CDIVX']))
        add('gearing reset to the ODDRX2F cells and the CLKDIVF', into(cell, ['RST']))
    for cell in of_type('IOLOGIC', 'ODDRXN'):
        add('transmit flops to the ODDRX2F inputs', into(cell, data))
        add('ODDRX2F to the pad', out_of(cell, ['IOLDO']))
        add('gearing reset to the ODDRX2F cells and the CLKDIVF', into(cell, ['LSR']))

    # rgmii
    for cell in of_type('SIOLOGIC', contains='rgmii_rx'):
        add('RGMII data pad to IDDRX1F', into(cell, ['PADDI']))
        add('IDDRX1F outputs to the first flops', out_of(cell, ['RXDATA0', 'RXDATA1']))
    for cell in of_type('DCCA', contains='rgmii_rx_clock'):
        add('RXC pad to its DCCA', into(cell, ['CLKI']))
    for cell in of_type('SIOLOGIC', contains='rgmii_tx'):
        add('transmit logic to the ODDRX1F inputs', into(cell, ['TXDATA0', 'TXDATA1']))
        add('ODDRX1F to the pad', out_of(cell, ['IOLDO']))

    # plls
    add('osc_left to the RGMII PLL', into(cells['rgmii_pll'], ['CLKI']))
    add('osc_left and osc_right to the upper PLLs',
        into(cells['left_pll'], ['CLKI']) + into(cells['right_pll'], ['CLKI']))
    for pll in ('left_pll', 'right_pll', 'rgmii_pll'):
        add(f'{pll} lock to its users', out_of(cells[pll], ['LOCK']))

    # mdio and phy reset
    add('MDC flop to pad', into(cells['mdio_clock$tr_io'], ['I']))
    add('MDIO flop to pad', into(cells['mdio_buffer'], ['I']))
    add('MDIO enable gate to the output buffer', into(cells['mdio_buffer'], ['T']))
    add('MDIO pad to the synchronizer', out_of(cells['mdio_buffer'], ['O']))
    add('phy_reset_n flop to pad', into(cells['phy_reset_n$tr_io'], ['I']))
    add('MDC to MDIO route difference',
        [abs(max(paths['MDC flop to pad']) - max(paths['MDIO flop to pad']))])

    # rows of the clock plan
    add('edge clock stop and divider reset',
        paths['receive ECLKSYNCB stop'] + paths['receive CLKDIVF reset']
        + paths['edge clock stop to both ECLKSYNCB cells']
        + paths['gearing reset to the ODDRX2F cells and the CLKDIVF'])
    add('clock manager to ECLKSYNCB STOP and CLKDIVF RST',
        paths['receive ECLKSYNCB stop'] + paths['receive CLKDIVF reset'])

    # a path with no connection means the netlist's cells no longer match the names above
    missing = [name for name, values in paths.items() if not values]
    if missing:
        raise RuntimeError(f'no connection found for: {", ".join(missing)}')
    with open(os.environ['ERMINE_WIRES'], 'w') as handle:
        json.dump({name: [min(values), max(values), len(values)] for name, values in paths.items()},
                  handle, indent=1)


def merge(files):
    seeds = [json.load(open(path)) for path in files]
    for path, seed in zip(files, seeds):
        if set(seed) != set(seeds[0]):
            sys.exit(f'{path} does not give the paths of {files[0]}')
    width = max(len(name) for name in seeds[0])
    for name in seeds[0]:
        low = min(seed[name][0] for seed in seeds) / 1000
        high = max(seed[name][1] for seed in seeds) / 1000
        counts = sorted({seed[name][2] for seed in seeds})
        figure = f'{low:.2f}' if f'{low:.2f}' == f'{high:.2f}' else f'{low:.2f} to {high:.2f}'
        print(f'{name:{width}}  {figure:14}  {"/".join(map(str, counts))} connections')


if 'ctx' in globals():
    read_netlist()
elif len(sys.argv) > 1:
    merge(sys.argv[1:])
else:
    sys.exit('usage: nextpnr-ecp5 ... --run scripts/routed_wires.py with ERMINE_WIRES set, '
             'or python3 scripts/routed_wires.py seed1.json seed7.json ...')
