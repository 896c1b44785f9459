import re, sys

source, kind, out = sys.argv[1:4]
text = open(source).read()

def block(text, start):
    depth = 0
    for i in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[i], 0)
        if depth == 0:
            return i + 1
    raise SystemExit('unbalanced')

def pin_span(name):
    start = text.index('pin("%s") {' % name)
    return start, block(text, start)

def timing_groups(lo, hi):
    spans, at = [], lo
    while True:
        at = text.find('timing() {', at, hi)
        if at < 0:
            return spans
        end = block(text, at)
        spans.append((at, end))
        at = end

def shift(group, delta):
    def one(match):
        return '"' + ','.join('%g' % (float(v) + delta) for v in match.group(1).split(',')) + '"'
    return re.sub(r'"([-0-9.,eE]+)"', one, group)

if kind in ('setup', 'hold'):
    delta = float(sys.argv[4])
    lo, hi = pin_span('lkup_req_valid')
    for a, b in timing_groups(lo, hi):
        if 'timing_type : %s_rising;' % kind in text[a:b]:
            text = text[:a] + shift(text[a:b], delta) + text[b:]
            break
    else:
        raise SystemExit('no %s group' % kind)
elif kind == 'arc':
    lo, hi = pin_span('lkup_req_ready')
    groups = timing_groups(lo, hi)
    assert len(groups) == 2, groups
    for a, b in reversed(groups):
        text = text[:a] + text[b:]
open(out, 'w').write(text)
