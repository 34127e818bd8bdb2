import re
import sys

# SAIF LINES
NET = re.compile(r'^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$')
DURATION = re.compile(r'^\(DURATION (\d+)\)$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)$')
NET_OPEN = re.compile(r'^\s*\(NET$')
CLOSE = re.compile(r'^\s*\)$')


def fail(message):
    print(f'saif_window: FAIL {message}')
    sys.exit(1)


# The counts of the run less those of its copy that stopped at the end of reset
# give the window from the end of reset on. Both files come from one binary and
# list the same nets in the same order. Only SCOPE (a/b/c) is kept, and scopes
# that the simulator names with a leading $ (primitives inside the kit's cell
# models) are left out, since the SAIF reader stops on them and they hold no pin.
def main():
    if len(sys.argv) != 5:
        fail('usage: saif_window.py RUN.saif RESET.saif SCOPE WINDOW.saif')
    run_path, reset_path, scope, window_path = sys.argv[1:]
    scope = scope.split('/')
    nets = 0
    start = end = None
    path = []
    kept = []
    with open(run_path) as run, open(reset_path) as reset, open(window_path, 'w') as window:
        for number, (line, reset_line) in enumerate(zip(run, reset), 1):
            line = line.rstrip('\n')
            reset_line = reset_line.rstrip('\n')
            net = NET.match(line)
            duration = DURATION.match(line)
            if line != reset_line and not net and not duration:
                fail(f'line {number} differs between the two files')
            inside = len(path) >= len(scope) and path[:len(scope)] == scope and '$' not in ''.join(
                name[:1] for name in path)

            match = INSTANCE.match(line)
            if match:
                path.append(match.group(1))
                keep = (path == scope[:len(path)] or (path[:len(scope)] == scope and not match.group(1).startswith('$'))) \
                    and (not kept or kept[-1])
                kept.append(keep)
                if keep:
                    window.write(line + '\n')
                continue
            if NET_OPEN.match(line):
                path.append('')
                kept.append(inside)
                if inside:
                    window.write(line + '\n')
                continue
            if CLOSE.match(line) and path:
                path.pop()
                if kept.pop():
                    window.write(line + '\n')
                continue

            if net:
                if not inside:
                    continue
                reset_match = NET.match(reset_line)
                if not reset_match or reset_match.group(2) != net.group(2):
                    fail(f'line {number}: {net.group(2)} has no counterpart in {reset_path}')
                low, high, toggles = (int(net.group(k)) - int(reset_match.group(k)) for k in (3, 4, 5))
                if min(low, high, toggles) < 0:
                    fail(f'line {number}: {net.group(2)} counts less in the run than before the window')
                if low + high != end - start:
                    fail(f'line {number}: the times of {net.group(2)} do not add up to the window')
                window.write(f'{net.group(1)}({net.group(2)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) '
                             f'(TC {toggles}))\n')
                nets += 1
                continue
            if duration:
                reset_match = DURATION.match(reset_line)
                if not reset_match:
                    fail(f'line {number}: no duration in {reset_path}')
                end = int(duration.group(1))
                start = int(reset_match.group(1))
                if end <= start:
                    fail(f'the run ends at {end}, before the window opens at {start}')
                window.write(f'(DURATION {end - start})\n')
                continue
            if not path:
                window.write(line + '\n')
        if run.readline() or reset.readline():
            fail(f'{run_path} and {reset_path} differ in length')
    if start is None:
        fail(f'no duration in {run_path}')
    if path:
        fail(f'{run_path} ends inside an instance')
    if nets == 0:
        fail(f'no net of {"/".join(scope)} in {run_path}')
    print(f'saif_window: {nets} nets of {"/".join(scope)}, window from {start} to {end} in the files\' time unit')


if __name__ == '__main__':
    main()
