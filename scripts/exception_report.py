#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# exception_report.py
# Timing exceptions by written reason, every mode
# -----------------------------------------------------------------------------

import argparse
import os
import sys

PATH_KINDS = {'set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path',
              'set_clock_groups', 'set_disable_timing'}
CASE_KIND = 'set_case_analysis'
OTHER_COMMANDS = {'source', 'set', 'proc', 'current_design', 'set_units',
                  'create_clock', 'create_generated_clock', 'set_propagated_clock',
                  'set_clock_uncertainty', 'set_clock_latency', 'set_clock_transition',
                  'set_input_delay', 'set_output_delay', 'set_input_transition',
                  'set_driving_cell', 'set_load', 'set_timing_derate',
                  'set_max_transition', 'set_max_capacitance', 'set_max_fanout'}
SIDES = {'max': 'setup', 'min': 'hold', 'max/min': 'setup/hold'}


def fail(message):
    sys.exit(f'exception_report: {message}')


# -----------------------------------------------------------------------------
# Constraint files
# -----------------------------------------------------------------------------

def complete(text):
    depth = 0
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == '\\':
            escaped = True
        elif character in '{[':
            depth += 1
        elif character in '}]':
            depth -= 1
    return depth <= 0 and not text.rstrip().endswith('\\')


def statements(path):
    """Top-level commands of a Tcl file: line, name and the comment block over them."""
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error}')

    # A comment block gives the reason of the commands right below it, up to
    # the next blank line or comment. Ruled lines are no part of a reason.
    found = []
    block = []
    reason = None
    text = ''
    start = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if text:
            text += '\n' + line
        elif not stripped:
            block, reason = [], None
            continue
        elif stripped.startswith('#'):
            if not block:
                reason = None
            words = stripped.lstrip('#').strip()
            if words.strip('-= '):
                block.append(words)
            else:
                block.append('')
            continue
        else:
            if block:
                reason = ' '.join(word for word in block if word) or None
                block = []
            text, start = line, number
        if complete(text):
            found.append((start, text.split()[0], reason))
            text = ''
    if text:
        fail(f'{path}:{start}: command never ends')
    return found


def match(table, sdc_folders):
    """Pair each recorded exception of a mode with the statement that set it."""
    events = iter(table['events'])
    matched = []

    def walk(path):
        for line, name, reason in statements(path):
            where = f'{os.path.basename(path)}:{line}'
            if name == 'source':
                event = next(events, None)
                if event is None or event[0] != 'source':
                    fail(f'{where}: source was not recorded as run')
                if os.path.dirname(event[1]) in sdc_folders:
                    walk(event[1])
            elif name in PATH_KINDS or name == CASE_KIND:
                event = next(events, None)
                if event is None:
                    fail(f'{where}: {name} was not recorded as run')
                if (event[0] == 'case') != (name == CASE_KIND) or \
                        (event[0] == 'exception' and event[1] != name):
                    fail(f'{where}: {name} does not match the recorded {event[0]} {event[1]}')
                if reason is None or len(reason.split()) < 3:
                    fail(f'{where}: {name} has no written reason above it')
                matched.append({'where': where, 'reason': reason, 'event': event})
            elif name not in OTHER_COMMANDS:
                fail(f'{where}: cannot classify {name}')

    walk(table['sdc'])
    rest = next(events, None)
    if rest is not None:
        fail(f'{rest[0]} {rest[1]} in mode {table["mode"]} was run from no top-level statement')
    return matched


# -----------------------------------------------------------------------------
# Tables of the timer
# -----------------------------------------------------------------------------

def read_table(path):
    table = {'events': []}
    try:
        rows = open(path).read().rstrip('\n').split('\n')
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for row in rows:
        fields = row.split('\t')
        if fields[0] == 'mode' and len(fields) == 3:
            table['mode'], table['sdc'] = fields[1], fields[2]
        elif fields[0] == 'timed' and len(fields) == 2:
            table['timed'] = set(fields[1].split())
        elif fields[0] == 'source' and len(fields) == 2:
            table['events'].append(tuple(fields))
        elif fields[0] == 'case' and len(fields) == 4:
            table['events'].append(('case', fields[1], fields[2], set(fields[3].split())))
        elif fields[0] == 'exception' and len(fields) == 7:
            table['events'].append(('exception', fields[1], fields[2], fields[3], fields[4],
                                    set(fields[5].split()), set(fields[6].split())))
        else:
            fail(f'{path}: cannot parse the row {row[:80]}')
    if 'mode' not in table or 'timed' not in table:
        fail(f'{path}: no mode or timed endpoints')
    return table


def shorten(text, width):
    return text if len(text) <= width else text[:width - 3] + '...'


def first_sentence(reason):
    return reason.split('. ')[0].rstrip('.')


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('tables', nargs='+')
    arguments = parser.parse_args()

    tables = [read_table(path) for path in arguments.tables]
    # Files in these folders are read for reasons. Others, such as a helper
    # of the sign-off command, may set no exception.
    project_constraints = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'constraints'))
    sdc_folders = {os.path.dirname(table['sdc']) for table in tables} | {project_constraints}
    reasons = {}
    out = []
    totals = []
    summary = []
    case_summary = []

    for section, table in enumerate(tables, 1):
        mode = table['mode']
        matched = match(table, sdc_folders)
        for item in matched:
            if item['reason'] not in reasons:
                reasons[item['reason']] = (f'R{len(reasons) + 1}', item['where'])
            item['id'] = reasons[item['reason']][0]
        exceptions = [item for item in matched if item['event'][0] == 'exception']
        cases = [item for item in matched if item['event'][0] == 'case']
        covered = set().union(*(item['event'][6] for item in exceptions))
        untimed = covered - table['timed']

        title = f'{section} Mode {mode}'
        out += [title, '=' * len(title), '',
                f'Constraints {os.path.basename(table["sdc"])}, {len(table["timed"]):,} timed endpoints.', '']
        out.append(f'{"reason":<7} {"statement":<20} {"command":<20} {"side":<11} '
                   f'{"from":<32} {"to":<24} {"matched":>8} {"covered":>8}')
        for item in exceptions:
            _, command, sides, start, end, matched, ends = item['event']
            out.append(f'{item["id"]:<7} {item["where"]:<20} {command:<20} {SIDES.get(sides, sides):<11} '
                       f'{shorten(start or "-", 32):<32} {shorten(end or "-", 24):<24} '
                       f'{len(matched):>8,} {len(ends):>8,}')
        out.append('')
        out.append(f'{"reason":<7} {"statement":<20} {"value":<6} {"object":<48} {"pins held":>9}')
        for item in cases:
            _, value, objects, held = item['event']
            out.append(f'{item["id"]:<7} {item["where"]:<20} {value:<6} {shorten(objects, 48):<48} {len(held):>9,}')
        out.append('')
        line = f'Covered endpoints: {len(covered):,} of {len(table["timed"]):,} timed'
        if untimed:
            line += f', and {len(untimed):,} left untimed by the exceptions'
        out += [line + '.', '']

        for reason, (label, _) in reasons.items():
            mine = [item for item in exceptions if item['id'] == label]
            if mine:
                ends = set().union(*(item['event'][6] for item in mine))
                summary.append((label, reason, mode, len(mine), len(ends)))
            mine = [item for item in cases if item['id'] == label]
            if mine:
                held = set().union(*(item['event'][3] for item in mine))
                case_summary.append((label, reason, mode, len(mine), len(held)))
        per_exception = sum(len(item['event'][5]) for item in exceptions)
        totals.append((mode, len(exceptions), len(cases), per_exception, len(covered), len(table['timed'])))

    section = len(tables) + 1
    title = f'{section} Summary'
    out += [title, '=' * len(title), '',
            'Endpoints and pins are counted once within each reason and mode.', '',
            f'{"reason":<60} {"mode":<8} {"exceptions":>10} {"endpoints":>10}']
    for label, reason, mode, count, ends in sorted(summary, key=lambda row: int(row[0][1:])):
        out.append(f'{shorten(label + " " + first_sentence(reason), 60):<60} {mode:<8} {count:>10} {ends:>10,}')
    out += ['', f'{"case analysis":<60} {"mode":<8} {"settings":>10} {"pins held":>10}']
    for label, reason, mode, count, held in sorted(case_summary, key=lambda row: int(row[0][1:])):
        out.append(f'{shorten(label + " " + first_sentence(reason), 60):<60} {mode:<8} {count:>10} {held:>10,}')
    out += ['', 'Matched endpoints are summed over the exceptions, covered ones counted once in each mode.', '',
            f'{"mode":<8} {"exceptions":>10} {"case settings":>14} {"matched":>10} {"covered":>10} {"timed":>10}']
    for row in totals + [('sum', *(sum(row[column] for row in totals) for column in range(1, 6)))]:
        out.append(f'{row[0]:<8} {row[1]:>10} {row[2]:>14} {row[3]:>10,} {row[4]:>10,} {row[5]:>10,}')

    section += 1
    title = f'{section} Reasons'
    out += ['', title, '=' * len(title), '']
    for reason, (label, where) in reasons.items():
        out += [f'{label} ({where})', f'    {reason}', '']

    header = [f'Timing exceptions of {arguments.layout} at the slow corner', '']
    print('\n'.join(header + out).rstrip())


if __name__ == '__main__':
    main()
