#!/usr/bin/env python3
"""Gate patch of release 2.2, built from release 2.1's spare cells.

The nets that the patch taps are found by what they compute, not by name:
each tap's coefficient add and the register file's decode are simulated on
patterns drawn over their registers, and a net is taken only where it agrees
with the wanted function on every pattern. The equivalence check of the
patched netlist against the 2.2 RTL then proves the choice. Spare groups are
taken nearest to the nets they serve, and each new flip-flop's reset comes
from the core reset net of its nearest neighbour.
"""

import argparse
import itertools
import re
import sys

import numpy as np

from netlist import Netlist, pack

PATTERNS = 64 * 512
FANOUT = 8
GROUP_CELLS = ['nand2_0', 'nand2_1', 'ao21', 'nor2_0', 'nor2_1', 'inv_0', 'inv_1', 'buf', 'mux2', 'xor2', 'flop']


def fail(message):
    print(f'patch: {message}', file=sys.stderr)
    sys.exit(1)


def read_places(path):
    places = {}
    name = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('COMPONENTS'):
                break
        for line in def_file:
            if line.startswith('END COMPONENTS'):
                break
            start = re.match(r'\s*- (\S+) (\S+)', line)
            if start:
                name = start.group(1).replace('\\', '')
            place = re.search(r'(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if place and name:
                places[name] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
    return places


def register_of(netlist, net):
    """Register name and polarity of a net driven by a flip-flop, else None."""
    driver = netlist.driver.get(net)
    if driver is None or netlist.is_gate(driver[0]) or netlist.master(driver[0]).startswith('RM_'):
        return None
    name = driver[0]
    inverted = bool(re.search(r'\$_\w*PP1\w*_$', name))
    return re.sub(r'\$_\w+_$', '', name), inverted


def bits_of(value, bit):
    return (value >> bit) & 1


def matches(netlist, order, values, wanted):
    """Nets whose patterns equal each wanted function, or its complement."""
    found = {key: {True: [], False: []} for key in wanted}
    packed = {key: pack(bits) for key, bits in wanted.items()}
    ones = ~np.uint64(0)
    for net, pattern in values.items():
        if net in netlist.driver and netlist.is_gate(netlist.driver[net][0]):
            for key, want in packed.items():
                if np.array_equal(pattern, want):
                    found[key][True].append(net)
                elif np.array_equal(pattern, want ^ ones):
                    found[key][False].append(net)
    return found


# Tap
# The add is sum = a + t + r over the coefficient chosen by step_order; an
# access write of the same tap takes the word's place.
def tap_functions(netlist, tap, rng):
    prefix = f'g_tap[{tap}].u_tap.'
    targets = [pins['D'] for name, (master, pins) in netlist.instances.items()
               if name.startswith(prefix + 'g_order[') and '.word_' in name]
    if len(targets) != 6 * 18:
        fail(f'tap {tap}: {len(targets)} coefficient flip-flops, 108 expected')
    order, inputs = netlist.cone(targets)

    n = PATTERNS
    coefficient = {}
    for word in itertools.product(range(3), ('re', 'im')):
        value = rng.integers(-2**17, 2**17, n)
        edge = rng.random(n) < 0.3
        near = rng.integers(0, 4, edge.sum())
        value[edge] = np.where(rng.random(edge.sum()) < 0.5, -2**17 + near, 2**17 - 1 - near)
        coefficient[word] = value
    step = {}
    for part in ('re', 'im'):
        draw = rng.random(n)
        step[part] = np.where(draw < 0.4, rng.integers(-2**18, 2**18, n),
                              np.where(draw < 0.8, rng.integers(-2**15, 2**15, n),
                                       np.where(rng.random(n) < 0.5, -2**18, 2**18 - 1)))
    rounding = {part: rng.integers(0, 2, n) for part in ('re', 'im')}
    step_order = rng.integers(0, 3, n)
    slot = np.where(rng.random(n) < 0.5, 3, rng.integers(0, 8, n))
    request = (rng.random(n) < 0.7).astype(np.int64)
    accessed = np.where(rng.random(n) < 0.6, tap, rng.integers(0, 8, n))
    write = (rng.random(n) < 0.7).astype(np.int64)
    access_write = ((slot == 3) & (request == 1) & (accessed == tap) & (write == 1)).astype(np.int64)

    fields = {'u_sequencer.slot': slot, 'u_regs.coef_request': request, 'u_regs.coef_tap': accessed,
              'u_regs.coef_write': write, prefix + 'step_order': step_order}
    for part in ('re', 'im'):
        fields[prefix + 'step_' + part] = step[part]
        fields[prefix + 'round_' + part] = rounding[part]
        for o in range(3):
            fields[f'{prefix}g_order[{o}].word_{part}'] = coefficient[(o, part)]
    values = {}
    for net in inputs:
        register = register_of(netlist, net)
        name, inverted = register if register else (net, False)
        field = re.match(r'(.*?)(\[(\d+)\])?$', name)
        if field.group(1) in fields:
            bits = bits_of(fields[field.group(1)], int(field.group(3) or 0)) ^ int(inverted)
        else:
            bits = rng.integers(0, 2, n)
        values[net] = pack(bits)
    netlist.simulate(order, values)

    wanted = {'access_write': access_write}
    for part in ('re', 'im'):
        current = np.choose(step_order, [coefficient[(o, part)] for o in range(3)])
        total = current + step[part] + rounding[part]
        wanted['high_or_access_' + part] = ((total > 131071) | (access_write == 1)).astype(np.int64)
        wanted['low_not_access_' + part] = ((total < -131072) & (access_write == 0)).astype(np.int64)
    return matches(netlist, order, values, wanted)


# Register file
def register_functions(netlist, rng):
    targets = []
    for name, (master, pins) in netlist.instances.items():
        if name.startswith('u_regs.') and not netlist.is_gate(name) and 'D' in pins:
            targets.append(pins['D'])
    order, inputs = netlist.cone(targets)

    n = PATTERNS
    draw = rng.random(n)
    address = np.where(draw < 0.5, rng.integers(0, 16, n),
                       np.where(draw < 0.7, rng.integers(0x100, 0x140, n),
                                np.where(draw < 0.8, rng.integers(0x10, 0x20, n), rng.integers(0, 1024, n))))
    address = np.where(rng.random(n) < 0.15, 3, address)
    address = np.where(rng.random(n) < 0.1, 0, address)
    level = {'u_regs.u_request_sync.q': 0.85, 'u_regs.core_ready': 0.9, 'u_regs.acknowledge': 0.15,
             'u_regs.coef_request': 0.15, 'u_regs.restart_wait': 0.15, 'u_ahb.write': 0.6}
    fields = {name: (rng.random(n) < share).astype(np.int64) for name, share in level.items()}
    fields['u_ahb.address'] = address
    fields['u_ahb.write_data'] = rng.integers(0, 2**32, n, dtype=np.uint64).astype(np.int64)
    values = {}
    for net in inputs:
        register = register_of(netlist, net)
        name, inverted = register if register else (net, False)
        field = re.match(r'(.*?)(\[(\d+)\])?$', name)
        if field.group(1) in fields:
            bits = bits_of(fields[field.group(1)], int(field.group(3) or 0)) ^ int(inverted)
        else:
            bits = rng.integers(0, 2, n)
        values[net] = pack(bits)
    netlist.simulate(order, values)

    access_start = (fields['u_regs.u_request_sync.q'] & fields['u_regs.core_ready'] & (1 - fields['u_regs.acknowledge'])
                    & (1 - fields['u_regs.coef_request']) & (1 - fields['u_regs.restart_wait']))
    register_load = access_start & ((address >> 6) != 1)
    wanted = {'status_address': (address == 3).astype(np.int64),
              'id_address': (address == 0).astype(np.int64),
              'register_load': register_load}
    return matches(netlist, order, values, wanted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help="release 2.1's routed netlist")
    parser.add_argument('--def', dest='def_file', required=True, help="release 2.1's routed DEF, for places")
    parser.add_argument('--lib', required=True, help='Liberty of the standard cells')
    parser.add_argument('--tcl', required=True, help='patch for the layout tool')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.lib)
    places = read_places(args.def_file)
    rng = np.random.default_rng(22)

    # Spare groups and their places
    groups = {}
    for name in places:
        group = re.match(r'(spare_\d+_\d+)_flop$', name)
        if group:
            groups[group.group(1)] = places[name]
    for group in groups:
        for cell in GROUP_CELLS:
            if f'{group}_{cell}' not in netlist.instances:
                fail(f'{group}_{cell} is missing from the netlist')

    def place_of_net(net):
        driver = netlist.driver.get(net)
        return places[driver[0]] if driver else None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    taken = {}

    def room(net):
        return len(netlist.loads.get(net, [])) + taken.get(net, 0) < FANOUT

    def nearest(nets, point):
        nets = [net for net in nets if room(net)]
        if not nets:
            return None
        return min(nets, key=lambda net: (distance(place_of_net(net), point), net))

    def take(roles, point):
        chosen = {}
        for role, nets in roles.items():
            net = nearest(nets, point)
            if net is None:
                fail(f'no net with room for one more load computes {role}')
            taken[net] = taken.get(net, 0) + 1
            chosen[role] = net
        return chosen

    # Nets of each tap: pos | access and neg & !access, with the polarities
    # the gates below take
    tap_roles = {}
    for tap in (0, 1):
        found = tap_functions(netlist, tap, rng)
        roles = {'not_high_re': found['high_or_access_re'][False],
                 'not_high_im': found['high_or_access_im'][False],
                 'not_access': found['access_write'][False],
                 'low_re': found['low_not_access_re'][True],
                 'low_im': found['low_not_access_im'][True]}
        for role, nets in roles.items():
            if not [net for net in nets if room(net)]:
                fail(f'tap {tap}: no net with room for one more load computes {role}')
        roles['update'] = [f'g_tap[{tap}].u_tap.step_update']
        if roles['update'][0] not in netlist.driver:
            fail(f'tap {tap}: no step_update register')
        tap_roles[tap] = roles

    found = register_functions(netlist, rng)
    register_roles = {'register_load': found['register_load'][True],
                      'status_address': found['status_address'][True],
                      'id_address': found['id_address'][True],
                      'write': ['u_ahb.write'],
                      'write_data_15': ['u_ahb.write_data[15]']}
    for role, nets in register_roles.items():
        if not [net for net in nets if room(net) and net in netlist.driver]:
            fail(f'register file: no net with room for one more load computes {role}')

    read_flops = {}
    for bit in (0, 15):
        flops = [name for name in netlist.instances if re.match(rf'u_regs\.read_data\[{bit}\]\$_\w+_$', name)]
        if len(flops) != 1:
            fail(f'read_data[{bit}]: {len(flops)} flip-flops')
        read_flops[bit] = flops[0]

    # Groups
    # Each tap's gates go to one group, the flag's register and clear to a
    # third and the read data to a fourth, chosen together for the least wire.
    def cost(roles, point):
        return sum(distance(place_of_net(nearest(nets, point)), point) for nets in roles.values())

    names = sorted(groups)
    best = None
    for tap0, tap1 in itertools.permutations(names, 2):
        if distance(groups[tap0], place_of_net(tap_roles[0]['low_re'][0])) > 600:
            continue
        if distance(groups[tap1], place_of_net(tap_roles[1]['low_re'][0])) > 600:
            continue
        total = cost(tap_roles[0], groups[tap0]) + cost(tap_roles[1], groups[tap1])
        if best is None or (total, tap0, tap1) < best:
            best = (total, tap0, tap1)
    tap_groups = {0: best[1], 1: best[2]}

    read_point = places[read_flops[15]]
    best = None
    for flag, read in itertools.permutations([name for name in names if name not in tap_groups.values()], 2):
        total = (cost({key: register_roles[key] for key in ('register_load', 'status_address', 'write', 'write_data_15')},
                      groups[flag])
                 + sum(distance(groups[tap_groups[tap]], groups[flag]) for tap in (0, 1))
                 + 2 * distance(groups[flag], groups[read])
                 + distance(groups[read], read_point) + distance(groups[read], places[read_flops[0]])
                 + cost({key: register_roles[key] for key in ('register_load', 'id_address')}, groups[read]))
        if best is None or (total, flag, read) < best:
            best = (total, flag, read)
    flag_group, read_group = best[1], best[2]

    # Core reset
    # A flip-flop's reset net belongs to the core reset when it comes through
    # buffers from the same root as the update strobe's.
    def root(net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None or not netlist.master(driver[0]).startswith('sg13g2_buf'):
                return net
            net = netlist.inputs_of(driver[0])['A']

    core_root = root(netlist.instances[netlist.driver['g_tap[0].u_tap.step_update'][0]][1]['RESET_B'])
    reset_nets = {}
    for name, (master, pins) in netlist.instances.items():
        net = pins.get('RESET_B')
        if net and not name.startswith('spare_') and name in places and room(net) and root(net) == core_root:
            reset_nets.setdefault(net, []).append(places[name])

    def reset_near(point):
        net = min([net for net in reset_nets if room(net)],
                  key=lambda net: (min(distance(p, point) for p in reset_nets[net]), net))
        taken[net] = taken.get(net, 0) + 1
        return net

    # Patch
    # Each entry connects one input pin of a spare to a net; new nets carry
    # the spares' outputs.
    connections = []
    outputs = []
    flop_inputs = []

    def gate(group, cell, output, inputs):
        connections.extend((f'{group}_{cell}', pin, net) for pin, net in inputs.items())
        outputs.append((f'{group}_{cell}', output[0], output[1]))

    for tap in (0, 1):
        group = tap_groups[tap]
        point = groups[group]
        net = take(tap_roles[tap], point)
        gate(group, 'nand2_0', ('Y', f'eco_tap{tap}_high'), {'A': net['not_high_re'], 'B': net['not_high_im']})
        gate(group, 'ao21', ('X', f'eco_tap{tap}_high_low'),
             {'A1': f'eco_tap{tap}_high', 'A2': net['not_access'], 'B1': net['low_re']})
        gate(group, 'nor2_0', ('Y', f'eco_tap{tap}_within'), {'A': f'eco_tap{tap}_high_low', 'B': net['low_im']})
        gate(group, 'inv_0', ('Y', f'eco_tap{tap}_idle'), {'A': net['update']})
        gate(group, 'nor2_1', ('Y', f'eco_tap{tap}_saturation'), {'A': f'eco_tap{tap}_within', 'B': f'eco_tap{tap}_idle'})
        flop_inputs.append((f'{group}_flop', f'eco_tap{tap}_saturation', reset_near(point)))
        tap_roles[tap]['chosen'] = net

    point = groups[flag_group]
    net = take({key: register_roles[key] for key in ('register_load', 'status_address', 'write', 'write_data_15')}, point)
    flag = netlist.instances[f'{flag_group}_flop'][1]['Q']
    tap_flags = [netlist.instances[f'{tap_groups[tap]}_flop'][1]['Q'] for tap in (0, 1)]
    high = f'{flag_group}_high_0'
    gate(flag_group, 'nand2_0', ('Y', 'eco_status_load_n'), {'A': net['register_load'], 'B': net['status_address']})
    gate(flag_group, 'nand2_1', ('Y', 'eco_bit15_write_n'), {'A': net['write'], 'B': net['write_data_15']})
    gate(flag_group, 'nor2_0', ('Y', 'eco_saturation_clear'), {'A': 'eco_status_load_n', 'B': 'eco_bit15_write_n'})
    gate(flag_group, 'inv_0', ('Y', 'eco_saturation_keep'), {'A': 'eco_saturation_clear'})
    gate(flag_group, 'mux2', ('X', 'eco_saturation_set'), {'S': tap_flags[0], 'A0': tap_flags[1], 'A1': high})
    gate(flag_group, 'ao21', ('X', 'eco_saturated_next'),
         {'A1': flag, 'A2': 'eco_saturation_keep', 'B1': 'eco_saturation_set'})
    flop_inputs.append((f'{flag_group}_flop', 'eco_saturated_next', reset_near(point)))
    register_chosen = dict(net)

    point = groups[read_group]
    net = take({key: register_roles[key] for key in ('register_load', 'id_address')}, point)
    read_old = {bit: netlist.instances[read_flops[bit]][1]['D'] for bit in (0, 15)}
    gate(read_group, 'inv_0', ('Y', 'eco_status_load'), {'A': 'eco_status_load_n'})
    gate(read_group, 'ao21', ('X', 'eco_read_data_15'),
         {'A1': flag, 'A2': 'eco_status_load', 'B1': read_old[15]})
    gate(read_group, 'nand2_0', ('Y', 'eco_id_load_n'), {'A': net['register_load'], 'B': net['id_address']})
    gate(read_group, 'inv_1', ('Y', 'eco_read_data_0_n'), {'A': read_old[0]})
    gate(read_group, 'nand2_1', ('Y', 'eco_read_data_0'), {'A': 'eco_read_data_0_n', 'B': 'eco_id_load_n'})
    register_chosen.update({'read ' + key: value for key, value in net.items() if key in ('register_load', 'id_address')})

    # Fanout after the patch
    added = {}
    for _, _, net in connections:
        added[net] = added.get(net, 0) + 1
    for _, _, reset in flop_inputs:
        added[reset] = added.get(reset, 0) + 1
    for net, count in added.items():
        if net in netlist.loads and not net.startswith('spare_'):
            total = len(netlist.loads[net]) + count
            if total > FANOUT:
                fail(f'{net} would drive {total} loads')

    # Tcl
    touched = set()
    lines = ['# Generated by eco/patch.py from release 2.1\'s routed netlist. Do not edit.', '']
    lines.append('set block [ord::get_db_block]')
    lines.append('proc eco_net {name} {')
    lines.append('    set net [[ord::get_db_block] findNet $name]')
    lines.append('    if {$net eq "NULL"} {')
    lines.append('        set net [odb::dbNet_create [ord::get_db_block] $name]')
    lines.append('    }')
    lines.append('    return $net')
    lines.append('}')
    lines.append('proc eco_connect {instance pin name} {')
    lines.append('    set inst [[ord::get_db_block] findInst $instance]')
    lines.append('    if {$inst eq "NULL"} {')
    lines.append('        error "patch: no instance $instance"')
    lines.append('    }')
    lines.append('    set iterm [$inst findITerm $pin]')
    lines.append('    set old [$iterm getNet]')
    lines.append('    if {$old ne "NULL"} {')
    lines.append('        $old setDoNotTouch 0')
    lines.append('        lappend ::eco_touched [$old getName]')
    lines.append('        $iterm disconnect')
    lines.append('    }')
    lines.append('    $iterm connect [eco_net $name]')
    lines.append('    lappend ::eco_touched $name')
    lines.append('}')
    lines.append('set ::eco_touched {}')
    lines.append('')
    used = sorted({inst for inst, _, _ in connections} | {inst for inst, _, _ in flop_inputs})
    for inst in used:
        lines.append(f'[$block findInst {{{inst}}}] setDoNotTouch 0')
    for inst, pin, net in outputs:
        lines.append(f'eco_connect {{{inst}}} {pin} {{{net}}}')
    for inst, pin, net in connections:
        lines.append(f'eco_connect {{{inst}}} {pin} {{{net}}}')
    for inst, data, reset in flop_inputs:
        lines.append(f'eco_connect {{{inst}}} D {{{data}}}')
        lines.append(f'eco_connect {{{inst}}} RESET_B {{{reset}}}')
    lines.append(f'eco_connect {{{read_flops[15]}}} D eco_read_data_15')
    lines.append(f'eco_connect {{{read_flops[0]}}} D eco_read_data_0')
    lines.append('set ::eco_touched [lsort -unique $::eco_touched]')
    with open(args.tcl, 'w') as tcl:
        tcl.write('\n'.join(lines) + '\n')

    # Report
    with open(args.report, 'w') as report:
        report.write('Gate patch of release 2.2, written by eco/patch.py\n\n')
        for tap in (0, 1):
            report.write(f'Tap {tap}: group {tap_groups[tap]} at {groups[tap_groups[tap]]}\n')
            for role, nets in tap_roles[tap].items():
                if role == 'chosen':
                    continue
                report.write(f'  {role:16s} {len(nets):2d} nets compute it, taken {tap_roles[tap]["chosen"][role]}\n')
        report.write(f'Flag: group {flag_group} at {groups[flag_group]}; read data: group {read_group} at {groups[read_group]}\n')
        for role, nets in register_roles.items():
            taken = [register_chosen[key] for key in (role, 'read ' + role) if key in register_chosen]
            report.write(f'  {role:16s} {len(nets):2d} nets compute it, taken {" and ".join(taken)}\n')
        report.write('\nSpares used\n')
        for inst in used:
            report.write(f'  {inst:24s} {netlist.master(inst):18s} {places[inst][0]:9.2f} {places[inst][1]:9.2f}\n')
        report.write('\nFlip-flop resets\n')
        for inst, data, reset in flop_inputs:
            report.write(f'  {inst:24s} D {data}, RESET_B {reset}\n')
        report.write('\nNew nets\n')
        for inst, pin, net in outputs:
            report.write(f'  {net:24s} from {inst}/{pin}\n')
        left = {}
        for group in groups:
            for cell in GROUP_CELLS:
                inst = f'{group}_{cell}'
                if inst not in used:
                    left[netlist.master(inst)] = left.get(netlist.master(inst), 0) + 1
        report.write('\nSpares left by type\n')
        for master in sorted(left):
            report.write(f'  {master:18s} {left[master]}\n')
    print(open(args.report).read())


if __name__ == '__main__':
    main()
