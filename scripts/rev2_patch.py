#!/usr/bin/env python3
"""Writes revision 2's netlist patch for one grade's delivered revision 1 layout.

The nets that the patch reads are found by their function: every combinational net of the
netlist is evaluated on 8,192 input patterns, every 12-bit APB address twice with all other
inputs and register outputs random, and each wanted term is the net whose values equal it, so an
address compare is matched on the whole address space. Nets with no wiring
above M4 are taken first; where no such net carries apb_pwdata[3], the net behind its input
buffer is joined, and the routing stage keeps that net's old wire and adds its branch on M2 to M4.

usage: rev2_patch.py NETLIST.v LAYOUT.def LIBERTY_DIR GRADE_TEXT > PATCH
"""
import glob
import itertools
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ('DFF', 'SDF', 'ASYNC', 'ICG', 'DHL', 'DLL', 'fakeram')


def cell_functions(liberty_dir):
    functions = {}
    for path in glob.glob(liberty_dir + '/asap7sc7p5t_*.lib'):
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                functions[cell][pin] = re.sub(r'\b1\b', 'MASK', expression)
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances.append((cell, name.lstrip('\\'), pins))
    return instances, re.findall(r'assign\s+(\S+)\s*=\s*(\S+);', text)


def upper_wired(def_path):
    """nets with wiring on M5 or above"""
    nets = set()
    in_nets = False
    current = None
    for line in open(def_path):
        if line.startswith('NETS '):
            in_nets = True
            continue
        if in_nets and line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        match = re.match(r'\s*-\s+(\S+)', line)
        if match:
            current = match.group(1).replace('\\', '')
        if current and re.search(r'\b(M[5-9]|Pad)\b', line):
            nets.add(current)
    return nets


def main():
    netlist, def_path, liberty_dir, grade = sys.argv[1:5]
    functions = cell_functions(liberty_dir)
    instances, assigns = read_netlist(netlist)
    generator = random.Random(1)
    values = {"1'b0": 0, "1'b1": MASK, 'test_mode': 0, 'scan_en': 0}

    def free(net):
        if net not in values:
            values[net] = generator.getrandbits(WIDTH)
        return values[net]

    # a net that matches a partial address compare on only some addresses would give a wrong decode
    chosen = [index % 4096 for index in range(WIDTH)]
    for bit in range(12):
        values['apb_paddr[%d]' % bit] = sum(((address >> bit) & 1) << k for k, address in enumerate(chosen))

    driver = {}
    logic = []
    for cell, name, pins in instances:
        outputs = [pin for pin in pins if pin in functions.get(cell, {})]
        if outputs and not cell.startswith(SEQUENTIAL):
            logic.append((cell, name, pins, outputs))
            for pin in outputs:
                driver[pins[pin]] = (cell, name, pin)
        else:
            for pin in ('Q', 'QN'):
                if pin in pins:
                    driver[pins[pin]] = (cell, name, pin)
                    free(pins[pin])

    pending = logic
    while pending:
        waiting = []
        for item in pending:
            cell, name, pins, outputs = item
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if all(net in values or net not in driver for net in inputs.values()):
                scope = {pin: values[net] if net in values else free(net) for pin, net in inputs.items()}
                scope['MASK'] = MASK
                for pin in outputs:
                    values[pins[pin]] = eval(functions[cell][pin], {}, scope) & MASK
            else:
                waiting.append(item)
        if len(waiting) == len(pending):
            sys.exit('rev2_patch: combinational loop or undriven cone in %s' % netlist)
        pending = waiting
    for left, right in assigns:
        if right in values:
            values[left] = values[right]

    def register(name):
        for net, (cell, instance, pin) in driver.items():
            if instance == name or instance.startswith(name + '$'):
                return values[net] if pin == 'Q' else ~values[net] & MASK
        sys.exit('rev2_patch: no register %s' % name)

    def address_is(address):
        result = MASK
        for bit in range(12):
            port = values['apb_paddr[%d]' % bit]
            result &= port if (address >> bit) & 1 else ~port & MASK
        return result

    reset = register('u_apb_reset.stage2')
    pwrite = free('apb_pwrite')
    access = free('apb_psel') & free('apb_penable') & reset & ~register('u_regs.ready_flop') & MASK
    wanted = {
        'access': access,
        'write_access': access & pwrite,
        'read_access': access & ~pwrite & MASK,
        'pwrite': pwrite,
        'status_clear': address_is(0x018),
        'status': address_is(0x014),
        'id': address_is(0x000),
        'out_of_reset': reset,
        'pslverr': register('u_regs.error_flop') & reset,
        'error': register('u_regs.error_flop'),
    }
    upper = upper_wired(def_path)
    found = {}
    for term, pattern in wanted.items():
        for polarity, value in (('+', pattern), ('-', ~pattern & MASK)):
            # gate outputs first, then buffered copies
            nets = sorted((driver[net][0].startswith('BUF'), net) for net, net_value in values.items()
                          if net_value == value and net in driver and net not in upper
                          and (term == 'error' or not driver[net][0].startswith(SEQUENTIAL)))
            nets = [net for _, net in nets]
            if nets:
                found.setdefault(term, {})[polarity] = nets[0]
    by_value = {}
    for net, value in values.items():
        if net in driver and net not in upper and not driver[net][0].startswith(SEQUENTIAL):
            by_value.setdefault(value, []).append(net)

    spares = []

    def spare(name, kind, pins):
        if not any(line.startswith(name + ' ') for line in spares):
            spares.append('%-15s %-6s %s' % (name, kind, pins))
        return '%' + name

    def all_of(prefix, terms):
        """the AND of active-high terms, as a tree of spare NAND2 and NOR2 gates"""
        level = list(terms)
        step = 0
        while len(level) > 1:
            low = []
            for index in range(0, len(level) - 1, 2):
                low.append(spare('%s_%d_%d' % (prefix, step, index), 'nand2', 'A=%s B=%s' % tuple(level[index:index + 2])))
            if len(level) % 2:
                low.append(spare('%s_%d_%d' % (prefix, step, len(level)), 'inv', 'A=%s' % level[-1]))
            level = []
            for index in range(0, len(low) - 1, 2):
                level.append(spare('%s_%d_%dh' % (prefix, step, index), 'nor2', 'A=%s B=%s' % tuple(low[index:index + 2])))
            if len(low) % 2:
                level.append(spare('%s_%d_%dh' % (prefix, step, len(low)), 'inv', 'A=%s' % low[-1]))
            step += 1
        return level[0]

    def address_decode(term, address):
        """an address compare from the widest partial compares below M5 and single address bits"""
        bits = [values['apb_paddr[%d]' % bit] for bit in range(12)]
        literal = [bits[bit] if (address >> bit) & 1 else ~bits[bit] & MASK for bit in range(12)]
        partial = []
        for size in range(12, 1, -1):
            for subset in itertools.combinations(range(12), size):
                pattern = MASK
                for bit in subset:
                    pattern &= literal[bit]
                if pattern in by_value:
                    partial.append((set(subset), sorted(by_value[pattern])[0], '+'))
                elif ~pattern & MASK in by_value:
                    partial.append((set(subset), sorted(by_value[~pattern & MASK])[0], '-'))
        terms = []
        left = set(range(12))
        while True:
            best = max(partial, key=lambda item: len(item[0] & left), default=None)
            if best is None or len(best[0] & left) < 2:
                break
            subset, net, polarity = best
            left -= subset
            terms.append(net if polarity == '+' else spare('%s_part%d' % (term, len(terms)), 'inv', 'A=%s' % net))
        for bit in sorted(left):
            want = literal[bit]
            other = ~want & MASK
            if want in by_value:
                terms.append(sorted(by_value[want])[0])
            elif other in by_value:
                terms.append(spare('%s_bit%d' % (term, bit), 'inv', 'A=%s' % sorted(by_value[other])[0]))
            else:
                sys.exit('rev2_patch: no net below M5 for address bit %d' % bit)
        return all_of(term, terms)

    for term, address in (('status', 0x014), ('id', 0x000), ('status_clear', 0x018)):
        if term not in found:
            found[term] = {'+': address_decode(term, address)}
    # each decode, evaluated through its spare gates, must equal its compare on every pattern
    kinds = {'inv': lambda a: ~a[0], 'nand2': lambda a: ~(a[0] & a[1]), 'nor2': lambda a: ~(a[0] | a[1])}

    def evaluate(reference):
        if not reference.startswith('%'):
            return values[reference]
        line = next(line for line in spares if line.split()[0] == reference[1:])
        kind, pins = line.split()[1], [pin.split('=', 1)[1] for pin in line.split()[2:]]
        return kinds[kind]([evaluate(pin) for pin in pins]) & MASK

    for term in ('status', 'id', 'status_clear'):
        if evaluate(found[term]['+'] if '+' in found[term] else found[term]['-']) != (
                wanted[term] if '+' in found[term] else ~wanted[term] & MASK):
            sys.exit('rev2_patch: the decode of %s differs from its address compare' % term)
    for term in ('read_access', 'out_of_reset'):
        if term not in found:
            sys.exit('rev2_patch: no net below M5 for %s' % term)

    # the clear's data bit, behind its port's input buffer
    data = free('apb_pwdata[3]')
    for polarity, value in (('+', data), ('-', ~data & MASK)):
        nets = sorted(net for net, net_value in values.items()
                      if net_value == value and net in driver and net not in upper)
        if nets:
            found.setdefault('pwdata3', {})[polarity] = nets[0]
    if 'pwdata3' not in found:
        for polarity, value in (('+', data), ('-', ~data & MASK)):
            nets = sorted(net for net, net_value in values.items() if net_value == value and net in driver)
            if nets:
                found.setdefault('pwdata3', {})[polarity] = nets[0]
                sys.stderr.write('rev2_patch: apb_pwdata[3] is wired above M4 on every net that carries it; '
                                 '%s is joined with its old wire kept\n' % nets[0])
    if 'pwdata3' not in found:
        sys.exit('rev2_patch: no net carries apb_pwdata[3]')

    def signal(term, polarity):
        """a net or spare output of the term in the polarity"""
        forms = found.get(term, {})
        if polarity in forms:
            return forms[polarity]
        other = '-' if polarity == '+' else '+'
        if other not in forms:
            sys.exit('rev2_patch: no net below M5 for %s' % term)
        return spare('%s_%s' % (term, 'n' if polarity == '-' else 'p'), 'inv', 'A=%s' % forms[other])

    flop = 'u_regs.read_flop[%d]$_SDFF_PP0_'
    body = ['', '# access_error, from its inverted output',
            'access_error    dff    D=%access_next']
    # set by an error completing out of reset, from the pslverr gate or from the error flop
    if '+' in found.get('pslverr', {}):
        body.append('access_next     ao21   A1=%%access_hold A2=%s B=@%s/Y'
                    % (signal('out_of_reset', '+'), driver[found['pslverr']['+']][1]))
    else:
        body.append('access_next     oa21   A1=%%access_hold A2=%s B=%s'
                    % (signal('error', '+'), signal('out_of_reset', '+')))
    body += [
            'access_hold     nor2   A=%access_clear B=%access_error',
            'access_clear    nor2   A=%%clear_select_n B=%s' % signal('pwdata3', '-')]
    if 'write_access' in found:
        body.append('clear_select_n  nand2  A=%s B=%s' % (signal('write_access', '+'), signal('status_clear', '+')))
    else:
        pwrite_n = found['pwrite']['-'] if '-' in found.get('pwrite', {}) else None
        if pwrite_n is None:
            spares.append('%-15s inv    A=port:apb_pwrite' % 'pwrite_n')
            pwrite_n = '%pwrite_n'
        body.append('clear_write     nor2   A=%s B=%s' % (pwrite_n, signal('status_clear', '-')))
        body.append('clear_select_n  nand2  A=%%clear_write B=%s' % signal('access', '+'))
    body += ['', '# STATUS[3]',
             'status_select   nor2   A=%s B=%%access_error' % signal('status', '-'),
             'status_bit3     ao21   A1=%%status_select A2=%s B=@%s/D >%s/D' % (signal('read_access', '+'), flop % 3,
                                                                           flop % 3),
             '', '# ID[1:0] from 1 to 2',
             'id_bit1         ao21   A1=%s A2=%s B=@%s/D >%s/D' % (signal('id', '+'), signal('read_access', '+'),
                                                                 flop % 1, flop % 1),
             'id_bit0         oa21   A1=%s A2=%s B=@%s/D >%s/D' % (signal('id', '-'), signal('id', '-'), flop % 0,
                                                                 flop % 0)]
    lines = [
        '# revision 2 as a gate-level edit of the %s\'s delivered revision 1 netlist, in the spares\' masters' % grade,
        '# generated by scripts/rev2_patch.py from that netlist and layout',
        '#',
        '# one line a spare: its name in the patch, the spare kind, then its input pins',
        '# a net is named as in the netlist, as @INSTANCE/PIN for the net on that pin before the edit, as',
        '# %NAME for the output of another spare of the patch (QN for the flop), or as port:NAME for the net',
        '# behind the input buffer of that port; >INSTANCE/PIN moves that pin onto the spare\'s output',
        '#',
        '# nets of the register block that the patch reads, none of them wired above M4 (- for the inverse)',
    ]
    for term in wanted:
        for polarity, net in sorted(found.get(term, {}).items()):
            lines.append('#   %-13s %s %s' % (term, polarity, net))
    if spares:
        lines += ['', '# terms that no net below M5 gives'] + spares
    print('\n'.join(lines + body))


main()
