#!/usr/bin/env python3
# ----------------------------------------------------------------------
# functional_patch.py   Functional patch between two synthesized netlists
# ----------------------------------------------------------------------
"""Usage: functional_patch.py OLD.v NEW.v OUT_DIR PREFIX

Finds the registers whose next state differs between the two netlists
(register names match), and writes the fan-in cones of those registers
and of the new registers, taken from NEW.v, as a patch for apply_patch.tcl.
Exits with 1 when the comparison cannot be decided.
"""

import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r'^(DFFHQNx\d|ICGx\d|fakeram)')
FLOP = re.compile(r'^DFFHQNx(\d)_ASAP7_75t_(\w+)$')
OUTPUT_PINS = {'QN', 'GCLK', 'rd_out', 'Y', 'H', 'L', 'CON', 'SN'}


def fail(message):
    print(f'functional_patch: FAIL {message}')
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-Fx]+|[{}(),.;\[\]:]|\S')


def bits(expression, buses):
    """The bit names of a connection: a net, a bus slice or a concatenation."""
    expression = expression.strip()
    if expression.startswith('{'):
        inner = expression[1:-1]
        result = []
        for part in split_top(inner):
            result += bits(part, buses)
        return result
    match = re.match(r"^(\d+)'h([0-9a-fA-F]+)$", expression)
    if match:
        width, value = int(match.group(1)), int(match.group(2), 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    match = re.match(r"^(\d+)'b([01]+)$", expression)
    if match:
        return [f"1'b{c}" for c in match.group(2)]
    if expression.startswith('\\'):
        return [expression.split()[0]]
    match = re.match(r'^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$', expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]
    match = re.match(r'^([A-Za-z_][\w$]*)$', expression)
    if match and expression in buses:
        high, low = buses[expression]
        step = -1 if high >= low else 1
        return [f'{expression}[{i}]' for i in range(high, low + step, step)]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, ''
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def plain(name):
    """A net or instance name as OpenROAD spells it (no escape, no space)."""
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';', text.index('module ')) + 1:text.rindex('endmodule')]
    ports, buses = [], {}
    instances = {}
    assigns = []
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'wire', 'inout'):
            match = re.match(r'^(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$', statement)
            if not match:
                fail(f'unparsed declaration: {statement[:80]}')
            kind, high, low, name = match.groups()
            if high is not None:
                buses[name] = (int(high), int(low))
            if kind in ('input', 'output'):
                ports.append((kind, name, None if high is None else (int(high), int(low))))
            continue
        if head == 'assign':
            match = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            fail(f'unparsed statement: {statement[:80]}')
        master, name, pins_text = match.groups()
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(', pins_text):
            start = pin_match.end()
            depth, index = 1, start
            while depth:
                if pins_text[index] == '(':
                    depth += 1
                elif pins_text[index] == ')':
                    depth -= 1
                index += 1
            pins[pin_match.group(1)] = pins_text[start:index - 1]
        instances[plain(name)] = (master, pins)
    for name, (master, pins) in instances.items():
        for pin in pins:
            pins[pin] = bits(pins[pin], buses)
    aliases = []
    for left, right in assigns:
        for a, b in zip(bits(left, buses), bits(right, buses)):
            aliases.append((a, b))
    return ports, buses, instances, aliases


# ----------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------

def output_pins(master, pin):
    if master.startswith('fakeram'):
        return pin == 'rd_out'
    return pin in OUTPUT_PINS


# ----------------------------------------------------------------------
# Comparison netlists for Yosys
# ----------------------------------------------------------------------

def ident(name):
    return '\\' + plain(name) + ' '


def cut_points(ports, instances):
    """The outputs of flops, clock gates and macros, which become inputs of
    the comparison, and their inputs, which become its outputs."""
    port_bits = set()
    for kind, name, width in ports:
        if width is None:
            port_bits.add(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            port_bits |= {f'{name}[{i}]' for i in range(high, low + step, step)}
    sources, sinks = {}, {}
    for name, (master, pins) in instances.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                suffix = f'[{len(nets) - 1 - index}]' if len(nets) > 1 else ''
                if output_pins(master, pin):
                    if not net.startswith("1'b"):
                        sources[net] = f'{name}/{pin}{suffix}'
                elif pin not in ('CLK', 'clk'):
                    sinks[f'{name}/{pin}{suffix}'] = net
    return port_bits, sources, sinks


def comparison_netlist(path, tag, ports, instances, aliases, all_sources, all_sinks):
    """The logic between the cut points, with every internal net renamed
    apart for this side, so that only ports and cut points match."""
    port_bits, sources, sinks = cut_points(ports, instances)
    names = {}
    for net, cut in sources.items():
        if net not in port_bits:
            names[net] = cut
    counter = [0]

    def rename(net):
        if net.startswith("1'b"):
            return net
        if net in port_bits:
            return net + ' ' if net.startswith('\\') else net
        if net not in names:
            counter[0] += 1
            names[net] = f'{tag}{counter[0]}'
        return ident(names[net])

    cut_inputs = sorted(all_sources)
    cut_outputs = sorted(all_sinks)
    port_list = [n for _, n, _ in ports] + [ident(c) for c in cut_inputs + cut_outputs]
    lines = [f'module tcon_pixel ({", ".join(port_list)});']
    for kind, name, width in ports:
        range_text = '' if width is None else f'[{width[0]}:{width[1]}] '
        lines.append(f'  {kind} {range_text}{name};')
    for cut in cut_inputs:
        lines.append(f'  input {ident(cut)};')
    for cut in cut_outputs:
        lines.append(f'  output {ident(cut)};')
    body = []
    for name, (master, pins) in instances.items():
        if SEQUENTIAL.match(master):
            continue
        connections = []
        for pin, nets in pins.items():
            refs = [rename(n) for n in nets]
            connections.append(f'.{pin}({refs[0]})' if len(refs) == 1 else f'.{pin}({{{", ".join(refs)}}})')
        body.append(f'  {master} {ident(tag + name)}({", ".join(connections)});')
    for left, right in aliases:
        body.append(f'  assign {rename(left)} = {rename(right)};')
    # A source that drives a port directly
    for net, cut in sources.items():
        if net in port_bits:
            body.append(f'  assign {rename(net)} = {ident(cut)};')
    for cut in cut_outputs:
        driven = rename(sinks[cut]) if cut in sinks else "1'b0"
        body.append(f'  assign {ident(cut)} = {driven};')
    wires = sorted(v for v in names.values() if v not in set(sources.values()))
    for wire in wires:
        lines.append(f'  wire {ident(wire)};')
    lines += body
    lines.append('endmodule')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def compare(out_dir, old_path, new_path):
    flow_home = os.environ['FLOW_HOME']
    lib_dir = f'{flow_home}/platforms/asap7/lib/NLDM'
    script = [f'read_liberty -lib {lib_dir}/fakeram_256x64.lib',
              f'read_liberty -lib {lib_dir}/fakeram7_256x32.lib']
    for vt in ('LVT', 'RVT', 'SLVT'):
        script.append(f'read_liberty -lib {lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib')
        for kind, date in (('AO', '211120'), ('INVBUF', '220122'), ('OA', '211120'), ('SIMPLE', '211120')):
            script.append(f'read_liberty -ignore_miss_func {lib_dir}/asap7sc7p5t_{kind}_{vt}_SS_nldm_{date}.lib.gz')
    script += [f'read_verilog {old_path}', 'rename tcon_pixel gold',
               f'read_verilog {new_path}', 'rename tcon_pixel gate',
               'flatten gold gate', 'opt_clean gold gate',
               'equiv_make gold gate equiv', 'hierarchy -top equiv',
               'equiv_struct', 'equiv_simple', 'tee -o ' + f'{out_dir}/equiv_status.txt' + ' equiv_status']
    with open(f'{out_dir}/compare.ys', 'w') as file:
        file.write('\n'.join(script) + '\n')
    result = subprocess.run(['yosys', '-q', '-l', f'{out_dir}/compare.log', '-s', f'{out_dir}/compare.ys'],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f'yosys comparison failed, see {out_dir}/compare.log')
    status = open(f'{out_dir}/equiv_status.txt').read()
    match = re.search(r'Found (\d+) \$equiv cells', status)
    if not match:
        fail('no $equiv cells in the comparison')
    unproven = set()
    for line in status.splitlines():
        found = re.search(r'Unproven \$equiv \S+: \\(\S+)_gold( \[\d+\])? \\', line)
        if found:
            unproven.add(found.group(1) + (found.group(2) or '').strip())
    counts = re.search(r'Of those cells (\d+) are proven and (\d+) are unproven', status)
    if not counts:
        fail('equiv_status gave no proven count')
    return int(match.group(1)), unproven, status


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def tcl_list(items):
    return '{' + ' '.join(tcl_list(i) if isinstance(i, list) else '{' + str(i) + '}' for i in items) + '}'


def write_tcl(path, patch):
    lines = ['# Generated by eco/functional_patch.py from the two synthesized netlists', '']
    lines.append('set eco_registers {')
    for register in patch['registers']:
        lines.append('  ' + tcl_list([register['name'], register['master'], register['state'],
                                      register['d'], register['siblings']]))
    lines.append('}')
    lines.append('set eco_gates {')
    for gate in patch['gates']:
        pins = []
        for pin, ref in gate['pins'].items():
            pins += [pin, ref]
        lines.append('  ' + tcl_list([gate['name'], gate['master'], pins]))
    lines.append('}')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    old_path, new_path, out_dir, prefix = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    old_ports, _, old_instances, old_aliases = read_netlist(old_path)
    new_ports, _, new_instances, new_aliases = read_netlist(new_path)
    if old_ports != new_ports:
        fail('the ports differ, which a functional ECO does not allow')

    _, old_sources, old_sinks = cut_points(old_ports, old_instances)
    _, new_sources, new_sinks = cut_points(new_ports, new_instances)
    all_sources = set(old_sources.values()) | set(new_sources.values())
    all_sinks = set(old_sinks) | set(new_sinks)
    comparison_netlist(f'{out_dir}/compare_old.v', 'gold_', old_ports, old_instances, old_aliases, all_sources, all_sinks)
    comparison_netlist(f'{out_dir}/compare_new.v', 'gate_', new_ports, new_instances, new_aliases, all_sources, all_sinks)
    equiv_count, unproven, status = compare(out_dir, f'{out_dir}/compare_old.v', f'{out_dir}/compare_new.v')

    old_flops = {n for n, (m, _) in old_instances.items() if FLOP.match(m)}
    new_flops = {n for n, (m, _) in new_instances.items() if FLOP.match(m)}
    removed = sorted(old_flops - new_flops)
    added = sorted(new_flops - old_flops)
    changed = sorted(n[:-2] for n in unproven if n.endswith('/D') and n[:-2] in old_flops and n[:-2] in new_flops)
    other_unproven = sorted(unproven - {n + '/D' for n in changed} - {n + '/D' for n in added})
    if other_unproven:
        fail(f'unproven points that are not common registers: {other_unproven[:5]}')
    for kind in ('ICGx', 'fakeram'):
        old_set = {n for n, (m, _) in old_instances.items() if m.startswith(kind)}
        new_set = {n for n, (m, _) in new_instances.items() if m.startswith(kind)}
        if old_set != new_set:
            fail(f'the {kind} instances differ, which this patch does not handle')
    for name in new_flops & old_flops:
        old_pins, new_pins = old_instances[name][1], new_instances[name][1]
        if old_pins['CLK'] != new_pins['CLK']:
            fail(f'{name} changed its clock')

    # Drivers of the new netlist, and the cones behind D
    driver = {}
    for name, (master, pins) in new_instances.items():
        for pin, nets in pins.items():
            if output_pins(master, pin):
                for index, net in enumerate(nets):
                    driver[net] = (name, pin, len(nets) - 1 - index if len(nets) > 1 else None)
    alias = {}
    for left, right in new_aliases:
        alias[left] = right
    port_inputs = set()
    for kind, name, width in new_ports:
        if kind != 'input':
            continue
        if width is None:
            port_inputs.add(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            port_inputs |= {f'{name}[{i}]' for i in range(high, low + step, step)}

    def leaf(net):
        """How the final database finds the net: a port, a pin of a kept
        instance, a new register's output, or None for a gate of the cone."""
        while net in alias:
            net = alias[net]
        if net in port_inputs:
            return ['port', plain(net)]
        if net.startswith("1'b"):
            fail(f'constant {net} inside a cone')
        if net not in driver:
            fail(f'net {net} has no driver')
        name, pin, index = driver[net]
        master = new_instances[name][0]
        if SEQUENTIAL.match(master):
            pin_name = pin if index is None else f'{pin}[{index}]'
            if name in added:
                return ['new_register', name, pin_name]
            return ['pin', name, pin_name]
        return None

    targets = changed + added
    gates = {}
    nets = {}
    order = []

    def net_ref(net):
        while net in alias:
            net = alias[net]
        found = leaf(net)
        if found is not None:
            return found
        if net not in nets:
            nets[net] = f'{prefix}_net{len(nets) + 1}'
            visit(driver[net][0])
        return ['net', nets[net]]

    def visit(name):
        if name in gates:
            return
        master, pins = new_instances[name]
        gates[name] = None
        connections = {}
        for pin, pin_nets in pins.items():
            if len(pin_nets) != 1:
                fail(f'bus pin {pin} on gate {name}')
            net = pin_nets[0]
            if output_pins(master, pin):
                while net in alias:
                    net = alias[net]
                if net not in nets:
                    nets[net] = f'{prefix}_net{len(nets) + 1}'
                connections[pin] = ['net', nets[net]]
            else:
                connections[pin] = net_ref(net)
        gates[name] = {'name': f'{prefix}_{plain(name).strip("_")}', 'master': master, 'pins': connections}
        order.append(name)

    registers = []
    for name in targets:
        master, pins = new_instances[name]
        drive, vt = FLOP.match(master).groups()
        clock_net = pins['CLK'][0]
        siblings = sorted(n for n, (m, p) in new_instances.items()
                          if FLOP.match(m) and n in old_flops and p['CLK'][0] == clock_net)
        if not siblings:
            fail(f'no kept register shares the clock of {name}')
        registers.append({'name': plain(name), 'master': f'SDFHx{drive}_ASAP7_75t_{vt}',
                          'state': 'changed' if name in changed else 'new',
                          'd': net_ref(pins['D'][0]), 'siblings': [plain(s) for s in siblings]})

    patch = {'compared_points': equiv_count, 'changed': [plain(n) for n in changed],
             'added': [plain(n) for n in added], 'removed': [plain(n) for n in removed],
             'registers': registers, 'gates': [gates[n] for n in order]}
    with open(f'{out_dir}/patch.json', 'w') as file:
        json.dump(patch, file, indent=1)
    write_tcl(f'{out_dir}/patch.tcl', patch)
    print(f'functional_patch: {equiv_count} points compared, {len(changed)} registers changed, '
          f'{len(added)} added, {len(removed)} removed, {len(order)} gates in the cones')
    for name in changed:
        print(f'functional_patch: changed {plain(name)}')
    if removed:
        fail(f'registers removed: {removed[:5]}')


if __name__ == '__main__':
    main()
