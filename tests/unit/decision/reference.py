import argparse
import os
import random

FIELDS = 40
BASE = 24
MASK32 = 0xFFFFFFFF


def base_fields(calo, muon, pileup, valid):
    value = [0] * BASE
    ok = [False] * BASE
    lane = [(calo >> (12 * k)) & 0xFFF for k in range(7)]
    for f in range(5):
        value[f] = lane[f] & 0xFF
    value[5] = ((lane[6] >> 10) << 12) | lane[5]
    value[6] = lane[6] & 0x3FF
    calo_ok = bool(valid & 1)
    for f in range(7):
        ok[f] = calo_ok

    pt = [(muon >> (12 * i)) & 0xFF for i in range(8)]
    position = [(muon >> (12 * i + 8)) & 0xF for i in range(8)]
    order = sorted(range(8), key=lambda i: (-pt[i], i))
    muon_ok = (valid >> 1) & 0xF == 0xF
    for r in range(8):
        value[7 + r] = pt[order[r]]
    value[15] = pt[order[0]] + pt[order[1]]
    for q in range(4):
        value[16 + q] = max(pt[2 * q], pt[2 * q + 1])
        ok[16 + q] = bool((valid >> (1 + q)) & 1)
    value[20] = sum(1 for p in pt if p > 0)
    value[21] = ((order[0] >> 1) << 4) | position[order[0]]
    for f in list(range(7, 16)) + [20, 21]:
        ok[f] = muon_ok
    value[22] = pileup & 0xFF
    value[23] = pileup >> 8
    ok[22] = ok[23] = bool((valid >> 5) & 1)
    return value, ok


def compound(setting, value, ok):
    select_a = setting & 0x3F
    select_b = (setting >> 6) & 0x3F
    op = (setting >> 12) & 7
    a, va = (value[select_a], ok[select_a]) if select_a < BASE else (0, False)
    b, vb = (value[select_b], ok[select_b]) if select_b < BASE else (0, False)
    if op == 0:
        return a, va
    both = va and vb
    if op == 1:
        return min(a + b, 0xFFFF), both
    if op == 2:
        return max(a - b, 0), both
    if op == 3:
        return abs(a - b), both
    if op == 4:
        return min(a, b), both
    if op == 5:
        return max(a, b), both
    return 0, both


def decide(settings, state, calo, muon, pileup, valid, clear):
    conditions, channels = settings['conditions'], settings['channels']
    value, ok = base_fields(calo, muon, pileup, valid)
    base = list(value)
    for g in range(16):
        v, o = compound(settings['compound'][g], base, ok)
        value.append(v)
        ok.append(o)

    cond_value = cond_valid = 0
    for i in range(conditions):
        select, code, threshold = settings['select'][i], settings['compare'][i], settings['threshold'][i]
        if select >= FIELDS or not ok[select]:
            continue
        field = value[select]
        truth = [field > threshold, field < threshold, field == threshold, field != threshold][code]
        cond_valid |= 1 << i
        cond_value |= int(truth) << i

    if clear:
        state[:] = [0] * channels
    fired = passed = 0
    forced_all = True
    timing = False
    for k in range(channels):
        control = settings['control'][k]
        enable, invert = settings['enable'][k], settings['invert'][k]
        fire = bool(control & 1) and enable != 0
        if fire:
            need = enable
            fire = (cond_valid & need) == need and ((cond_value ^ invert) & need) == need
        if not fire:
            continue
        fired |= 1 << k
        total = state[k] + settings['ratio'][k] + 1
        state[k] = total & MASK32
        if total >> 32:
            passed |= 1 << k
            forced_all = forced_all and bool(control & 2)
            timing = timing or bool(control & 4)
    decision = int(passed != 0)
    forced = int(passed != 0 and forced_all)
    bits = (int(timing) << 2) | (forced << 1) | decision
    base_word = 0
    for f in range(BASE):
        base_word |= base[f] << (16 * f)
    return bits, cond_value, cond_valid, fired, passed, base_word


def zero_settings(conditions, channels):
    return {
        'conditions': conditions, 'channels': channels,
        'compound': [0] * 16, 'select': [0] * conditions, 'compare': [0] * conditions,
        'threshold': [0] * conditions, 'control': [0] * channels,
        'enable': [0] * channels, 'invert': [0] * channels, 'ratio': [0] * channels,
    }


# STIMULUS
ET_VALUES = [0, 1, 2, 50, 100, 128, 200, 255]
PT_VALUES = [0, 0, 3, 3, 7, 100, 100, 200, 255]
THRESHOLDS = [0, 1, 2, 3, 4, 7, 8, 50, 100, 128, 200, 255, 256, 300, 1000, 4096, 0x7FFF, 0xFFFE, 0xFFFF]


def pick(rng, values, bits):
    return rng.choice(values) if rng.random() < 0.7 else rng.getrandbits(bits)


def random_settings(rng, conditions, channels):
    s = zero_settings(conditions, channels)
    for g in range(16):
        a = rng.randrange(BASE) if rng.random() < 0.9 else rng.randrange(64)
        b = rng.randrange(BASE) if rng.random() < 0.9 else rng.randrange(64)
        s['compound'][g] = (rng.randrange(8) << 12) | (b << 6) | a
    for i in range(conditions):
        s['select'][i] = rng.randrange(FIELDS) if rng.random() < 0.93 else rng.randrange(64)
        s['compare'][i] = rng.randrange(4)
        s['threshold'][i] = pick(rng, THRESHOLDS, 16)
    for k in range(channels):
        s['control'][k] = (rng.randrange(4) << 1) | int(rng.random() < 0.4)
        used = rng.sample(range(conditions), rng.choice([0, 1, 2, 2, 3, 3, 4, 6]))
        for i in used:
            s['enable'][k] |= 1 << i
            if rng.random() < 0.5:
                s['invert'][k] |= 1 << i
        for i in range(conditions):
            if rng.random() < 0.02:
                s['invert'][k] |= 1 << i
        s['ratio'][k] = rng.choice([MASK32, MASK32, 0x7FFFFFFF, 0x3FFFFFFF, 0x55555555, 0,
                                    0xFFFFFFFE, rng.getrandbits(32)])
    return s


def pack_settings(s):
    conditions, channels = s['conditions'], s['channels']
    fields = [
        (s['compound'], 15), (s['select'], 6), (s['compare'], 2), (s['threshold'], 16),
        (s['control'], 3), (s['enable'], conditions), (s['invert'], conditions), (s['ratio'], 32),
    ]
    word, shift = 0, 0
    for values, width in fields:
        for v in values:
            word |= v << shift
            shift += width
    return word, shift


def random_crossing(rng):
    calo = 0
    for k in range(5):
        calo |= ((rng.getrandbits(4) << 8) | pick(rng, ET_VALUES, 8)) << (12 * k)
    calo |= rng.getrandbits(12) << 60
    calo |= rng.getrandbits(12) << 72
    if rng.random() < 0.2:
        calo |= 0xFFF << 60
    muon = 0
    for i in range(8):
        muon |= ((rng.getrandbits(4) << 8) | pick(rng, PT_VALUES, 8)) << (12 * i)
    if rng.random() < 0.1:
        same = pick(rng, PT_VALUES, 8)
        for i in range(8):
            muon = (muon & ~(0xFF << (12 * i))) | (same << (12 * i))
    pileup = rng.getrandbits(12)
    valid = 0
    for b in range(6):
        valid |= int(rng.random() < 0.92) << b
    return calo, muon, pileup, valid, rng.getrandbits(16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--crossings', type=int, default=3000)
    parser.add_argument('--conditions', type=int, default=80)
    parser.add_argument('--channels', type=int, default=32)
    parser.add_argument('--slices', type=int, default=3)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--settle', type=int, default=24,
                        help='ticks the shadow stays frozen after commit_apply')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    n, conditions, channels, ticks_per = args.crossings, args.conditions, args.channels, args.slices
    os.makedirs(args.out, exist_ok=True)

    # Settings versions and commit schedule
    versions = [random_settings(rng, conditions, channels) for _ in range(24)]
    commits = {}
    c = rng.randrange(3, 12)
    while c < n - 10:
        commits[c] = rng.random() < 0.5
        c += rng.randrange(8, 200)
    core_reset = n // 2 + rng.randrange(-50, 50)
    for c in list(commits):
        if core_reset - 8 <= c <= core_reset + 1:
            del commits[c]
    commits.setdefault(core_reset + 3, True)

    # Shadow version per tick, frozen from two ticks before a commit until the settle time after it
    ticks = n * ticks_per
    commit_ticks = [c * ticks_per for c in commits]

    def frozen(t):
        return any(ct - 2 <= t <= ct + args.settle for ct in commit_ticks)

    shadow = []
    current = rng.randrange(len(versions))
    for t in range(ticks):
        if not frozen(t) and rng.random() < 0.05:
            current = rng.randrange(len(versions))
        shadow.append(current)
    for ct in commit_ticks:
        # one change just after the freeze, which no stage may load
        late = ct + args.settle + 1
        if late < ticks and not frozen(late):
            shadow[late] = (shadow[ct] + 1) % len(versions)

    inputs, expected, checked = [], [], []
    active = zero_settings(conditions, channels)
    state = [0] * channels
    for x in range(n):
        calo, muon, pileup, valid, tag = random_crossing(rng)
        in_reset = x == core_reset
        commit = x in commits
        clear = False
        if in_reset:
            active = zero_settings(conditions, channels)
            state = [0] * channels
        if commit:
            active = versions[shadow[x * ticks_per]]
            clear = commits[x]
        bits, cv, cva, fired, passed, base = decide(active, state, calo, muon, pileup, valid, clear)
        checked.append(0 if core_reset - 5 <= x <= core_reset else 1)
        inputs.append((calo, muon, pileup, valid, tag, int(commit), int(clear), int(in_reset)))
        expected.append((bits, cv, cva, fired, passed, base, tag))

    with open(os.path.join(args.out, 'inputs.hex'), 'w') as f:
        for calo, muon, pileup, valid, tag, commit, clear, in_reset in inputs:
            word = calo | (muon << 84) | (pileup << 180) | (valid << 192) | (tag << 198)
            word |= (commit << 214) | (clear << 215) | (in_reset << 216)
            f.write('%055x\n' % word)
    with open(os.path.join(args.out, 'expected.hex'), 'w') as f:
        width = 3 + 2 * conditions + 2 * channels + 384 + 16 + 1
        for (bits, cv, cva, fired, passed, base, tag), check in zip(expected, checked):
            word, shift = 0, 0
            for v, w in ((bits, 3), (cv, conditions), (cva, conditions), (fired, channels),
                         (passed, channels), (base, 384), (tag, 16), (check, 1)):
                word |= v << shift
                shift += w
            f.write('%0*x\n' % ((width + 3) // 4, word))
    with open(os.path.join(args.out, 'settings.hex'), 'w') as f:
        for s in versions:
            word, width = pack_settings(s)
            f.write('%0*x\n' % ((width + 3) // 4, word))
    with open(os.path.join(args.out, 'shadow.hex'), 'w') as f:
        for v in shadow:
            f.write('%02x\n' % v)
    print('crossings %d commits %d core reset at %d' % (n, len(commits), core_reset))


if __name__ == '__main__':
    main()
