#!/usr/bin/env python3
"""Trial: rewrite a tile view from write_timing_model with the arcs of view_arcs.tcl.

Usage: view_arcs.py VIEW.lib ARC_FILE OUT.lib
"""
import re
import sys

clock_slews = [1, 20, 40]
slews = [1, 25, 75, 150, 300]
loads = [0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16]


def numbers(values):
    return ', '.join('%.5f' % value for value in values)


def read_arcs(path):
    checks, launches = {}, {}
    for line in open(path):
        kind, tag, pin, edge, side, value = line.split()
        _, clock_slew, point = tag.split('_')
        if kind == 'in':
            checks[(pin, edge, side, int(clock_slew), int(point))] = float(value)
        else:
            launches[(pin, edge, side, int(clock_slew), float(point))] = float(value)
    return checks, launches


def table(name, template, index_1, index_2, rows):
    lines = ', \\\n            '.join('"%s"' % numbers(row) for row in rows)
    return ('%s(%s) {\n          index_1("%s");\n          index_2("%s");\n          values(%s);\n        }'
            % (name, template, numbers(index_1), numbers(index_2), lines))


def main():
    view, arc_file, out = sys.argv[1:4]
    checks, launches = read_arcs(arc_file)
    text = open(view).read()

    # Setup and hold against the data and clock pin transitions
    def check_table(pin, edge, side):
        rows = [[checks[(pin, edge, side, clock_slew, slew)] for clock_slew in clock_slews] for slew in slews]
        return table('%s_constraint' % edge, 'check_template', slews, clock_slews, rows)

    # Launch against the clock pin transition and the load, late or early
    def launch_table(pin, edge, side):
        rows = [[launches[(pin, edge, side, clock_slew, load)] for load in loads] for clock_slew in clock_slews]
        return table('cell_%s' % edge, 'launch_template', clock_slews, loads, rows)

    def rewrite_pin(match):
        pin, body = match.group(1), match.group(2)

        def checks_of(group):
            side = 'max' if group.group(1) == 'setup' else 'min'
            return re.sub(r'(rise|fall)_constraint\(scalar\) \{\s*values\("[-\d.]+"\);\s*\}',
                          lambda arc: check_table(pin, arc.group(1), side), group.group(0))

        body = re.sub(r'timing_type : (setup|hold)_rising;.*?\n      \}', checks_of, body, flags=re.S)

        # The early launch is a second arc under a condition that is never
        # constant, because the reader keeps only one of two equal arcs.
        def launches_of(group):
            late, early = group.group(0), group.group(0)
            for edge in ('rise', 'fall'):
                pattern = r'cell_%s\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\("[^"]+"\);\s*\}' % edge
                late = re.sub(pattern, lambda arc: launch_table(pin, edge, 'max'), late)
                early = re.sub(pattern, lambda arc: launch_table(pin, edge, 'min'), early)
            early = early.replace('timing_type : rising_edge;', 'timing_type : rising_edge;\n        when : "clk";', 1)
            return late + '\n' + early

        body = re.sub(r'      timing\(\) \{\n        related_pin : "clk";\n        timing_type : rising_edge;.*?\n      \}',
                      launches_of, body, flags=re.S)
        return 'pin("%s") {%s\n    }' % (pin, body)

    text = re.sub(r'pin\("([^"]+)"\) \{(.*?)\n    \}', rewrite_pin, text, flags=re.S)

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
""" % (numbers(slews), numbers(clock_slews), numbers(clock_slews), numbers(loads))
    first = text.index('  lu_table_template(')
    open(out, 'w').write(text[:first] + templates + text[first:])


if __name__ == '__main__':
    main()
