"""Write a short excerpt of a sign-off run, or of several in sections: their
status lines, notes and figures, taken from the log that the sign-off
command printed.

    python3 runs/excerpt.py LOG CONFIG HEADER OUT

    python3 runs/excerpt.py --sections HEADER OUT LOG CONFIG TITLE \
        [LOG CONFIG TITLE ...]

LOG may hold several runs (a make log); the run of CONFIG is the block from
its opening line to its verdict. VERDICT in HEADER is replaced by the verdict.
The excerpt's first line is HEADER and says that this script made it. With
--sections, OUT holds one run a section, each opened by a line '--- TITLE'.
"""
import re
import sys

STATUS = re.compile(r'^(PASS|FAIL|ERROR|OPEN|N/A|WARN|SIGNOFF|figures:|\s+(note|error|open|fail|warning))')


def status_lines(log, config):
    """The status lines of CONFIG's run in LOG, and its verdict."""
    lines = open(log).read().splitlines()
    start = end = None
    for i, line in enumerate(lines):
        if re.match(r'^signoff \S+: %s \(' % re.escape(config), line):
            start = i
        elif start is not None and re.match(r'^SIGNOFF \S+ %s\b' % re.escape(config), line):
            end = i
            break
    if end is None:
        sys.exit('no finished run of %s in %s' % (config, log))
    # the opening line names the run's folder on this machine, so it stays out
    kept = [line for line in lines[start + 1:end + 1] if STATUS.match(line)]
    verdict = ' '.join(lines[end].split()[:3]).rstrip(':')
    return kept, verdict


def main():
    if sys.argv[1] == '--sections':
        header, out = sys.argv[2:4]
        runs = sys.argv[4:]
        if not runs or len(runs) % 3:
            sys.exit('--sections takes LOG CONFIG TITLE triples')
        body = []
        for log, config, title in zip(runs[0::3], runs[1::3], runs[2::3]):
            body.append('--- ' + title)
            body.extend(status_lines(log, config)[0])
        with open(out, 'w') as f:
            f.write(header + ' Made by runs/excerpt.py --sections.\n')
            f.write('\n'.join(body) + '\n')
        print(out, len(runs) // 3, 'runs')
        return
    log, config, header, out = sys.argv[1:5]
    kept, verdict = status_lines(log, config)
    with open(out, 'w') as f:
        f.write(header.replace('VERDICT', verdict) + ' Made by runs/excerpt.py.\n')
        f.write('\n'.join(kept) + '\n')
    print(out, len(kept), verdict)


if __name__ == '__main__':
    main()
