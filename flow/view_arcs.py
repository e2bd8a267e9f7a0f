#!/usr/bin/env python3
"""Join the measured port arcs into a model: view_arcs.py MODEL.lib ARCS OUT.lib"""
import re
import sys


def numbers(values):
    return ', '.join('%.5f' % value for value in values)


def read_arcs(path):
    checks, launches = {}, {}
    for line in open(path):
        kind, pin, edge, side, first, second, value = line.split()
        key = (pin, edge, side, float(first), float(second))
        if kind == 'check':
            checks[key] = float(value)
        else:
            launches[key] = float(value)
    return checks, launches


def table(name, template, index_1, index_2, rows):
    lines = ', \\\n            '.join('"%s"' % numbers(row) for row in rows)
    return ('%s(%s) {\n          index_1("%s");\n          index_2("%s");\n          values(%s);\n        }'
            % (name, template, numbers(index_1), numbers(index_2), lines))


def main():
    model, arc_file, out = sys.argv[1:4]
    checks, launches = read_arcs(arc_file)
    clock_slews = sorted({key[3] for key in checks})
    input_slews = sorted({key[4] for key in checks})
    loads = sorted({key[4] for key in launches})
    text = open(model).read()

    # Setup and hold against the data and clock pin transitions
    def check_table(pin, edge, side):
        rows = [[checks[(pin, edge, side, clock_slew, slew)] for clock_slew in clock_slews] for slew in input_slews]
        return table('%s_constraint' % edge, 'check_template', input_slews, clock_slews, rows)

    # Launch against the clock pin transition and the load
    # The model gives an output the capacitance of its own port net, which
    # the parent adds to the net's load before the lookup. The loads were
    # set at the port, outside that net, so the table is indexed by their
    # sum to avoid counting the port net twice.
    def launch_table(pin, edge, side, port_net):
        rows = [[launches[(pin, edge, side, clock_slew, load)] for load in loads] for clock_slew in clock_slews]
        return table('cell_%s' % edge, 'launch_template', clock_slews, [load + port_net for load in loads], rows)

    replaced = {'launch': 0}

    def rewrite_pin(match):
        pin, body = match.group(1), match.group(2)

        def checks_of(group):
            side = 'max' if group.group(1) == 'setup' else 'min'
            return re.sub(r'(rise|fall)_constraint\(scalar\) \{\s*values\("[-\d.]+"\);\s*\}',
                          lambda arc: check_table(pin, arc.group(1), side), group.group(0))

        body = re.sub(r'timing_type : (setup|hold)_rising;.*?\n      \}', checks_of, body, flags=re.S)

        # The early launch is a second arc that the timer takes for hold. Its
        # condition is never constant, but without it the Liberty reader
        # keeps only one of the two arcs.
        def launches_of(group):
            port_net = float(re.search(r'capacitance : ([\d.]+);', body).group(1))
            late, early = group.group(0), group.group(0)
            for edge in ('rise', 'fall'):
                pattern = r'cell_%s\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\("[^"]+"\);\s*\}' % edge
                late = re.sub(pattern, lambda arc: launch_table(pin, edge, 'max', port_net), late)
                early = re.sub(pattern, lambda arc: launch_table(pin, edge, 'min', port_net), early)
            early = early.replace('timing_type : rising_edge;', 'timing_type : rising_edge;\n        when : "clk";', 1)
            replaced['launch'] += 1
            return late + '\n' + early

        body = re.sub(r'      timing\(\) \{\n        related_pin : "clk";\n        timing_type : rising_edge;.*?\n      \}',
                      launches_of, body, flags=re.S)
        return 'pin("%s") {%s\n    }' % (pin, body)

    text = re.sub(r'pin\("([^"]+)"\) \{(.*?)\n    \}', rewrite_pin, text, flags=re.S)

    # Every check and launch of the model must have been replaced
    if '_constraint(scalar)' in text or replaced['launch'] == 0:
        sys.exit('view_arcs.py: %s keeps arcs that were not measured' % model)

    templates = """  lu_table_template(check_template) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("%s");
    index_2("%s");
  }
  lu_table_template(launch_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("%s");
    index_2("%s");
  }
""" % (numbers(input_slews), numbers(clock_slews), numbers(clock_slews), numbers(loads))
    first = text.index('  lu_table_template(')
    open(out, 'w').write(text[:first] + templates + text[first:])


if __name__ == '__main__':
    main()
