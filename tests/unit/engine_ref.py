"""Reference of one slice engine's coding decisions, and vectors for engine_tb.sv."""

import argparse
import os
import random

QT = [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7]


def size_of(value):
    if value == 0:
        return 0
    n = 1
    while not (-(1 << (n - 1)) <= value <= (1 << (n - 1)) - 1):
        n += 1
    return n


def quantize(x, p, q, bpc):
    r = x - p
    h = (1 << q) // 2
    if r >= 0:
        e = (r + h) >> q
    else:
        e = -((h - r) >> q)
    recon = min(max(p + e * (1 << q), 0), (1 << bpc) - 1)
    return e, recon


def med(a, b, n):
    if n >= max(a, b):
        return min(a, b)
    if n <= min(a, b):
        return max(a, b)
    return a + b - n


class Config:
    def __init__(self, bpc, fmt420, groups, slice_height, pic_height, bpp16, rc_l13):
        self.bpc = bpc
        self.fmt420 = fmt420
        self.groups = groups
        self.slice_height = slice_height
        self.pic_height = pic_height
        self.bpp16 = bpp16
        self.rc_l13 = rc_l13
        self.comps = 3 if fmt420 else 4


def unpack(word, cfg):
    """Sample word to three pixels of four components (component 3 is 0 in 4:2:0)."""
    mask = (1 << cfg.bpc) - 1
    field = [(word >> (10 * i)) & 0x3ff & mask for i in range(12)]
    pixels = []
    for k in range(3):
        cr = 0 if cfg.fmt420 else field[9 + k]
        pixels.append([field[2 * k], field[2 * k + 1], field[6 + k], cr])
    return pixels


def qf(fullness, cfg):
    shift = 13 if cfg.rc_l13 else 12
    return min(cfg.bpc - 1, QT[min(15, fullness >> shift)] + cfg.bpc - 8)


def code_column(words, cfg):
    """Codes the groups of one engine in raster order, returns one record per group."""
    records = []
    n = cfg.comps
    total = 6 * cfg.bpp16
    index = 0
    for first_line in range(0, cfg.pic_height, cfg.slice_height):
        history = []
        predicted = [0, 0, 0, 0]
        fullness_after = []
        lines = []
        slice_group = 0
        for y in range(cfg.slice_height):
            line = []
            for g in range(cfg.groups):
                x = unpack(words[index], cfg)
                index += 1

                def above(i, c):
                    i = max(i, 0)
                    if c == 2 and cfg.fmt420:
                        return lines[y - 2][i][c]
                    return lines[y - 1][i][c]

                def has_above(c):
                    if c == 2 and cfg.fmt420:
                        return y >= 2
                    return y >= 1

                # quantizer
                if slice_group < 2:
                    q = qf(0, cfg)
                else:
                    q = qf(fullness_after[slice_group - 2], cfg)

                # left neighbour
                left = []
                for c in range(4):
                    if g >= 1:
                        left.append(line[3 * g - 1][c])
                    elif has_above(c):
                        left.append(above(0, c))
                    else:
                        left.append(1 << (cfg.bpc - 1))

                # block prediction
                use_bp = False
                vector = 3
                if g >= 2 and y >= 1:
                    comps = [c for c in range(n) if has_above(c)]
                    sads = {}
                    for v in (3, 4, 5, 6):
                        sads[v] = sum(abs(above(3 * g + k, c) - above(3 * g + k - v, c))
                                      for k in range(3) for c in comps)
                    sad_left = sum(abs(above(3 * g + k, c) - above(3 * g - 1, c))
                                   for k in range(3) for c in comps)
                    vector = min((3, 4, 5, 6), key=lambda v: (sads[v], v))
                    use_bp = sads[vector] < sad_left

                pred = [[0] * 4 for _ in range(3)]
                for k in range(3):
                    for c in range(n):
                        if use_bp:
                            i = 3 * g + k - vector
                            pred[k][c] = line[i][c]
                        elif not has_above(c):
                            pred[k][c] = left[c]
                        else:
                            pred[k][c] = med(left[c], above(3 * g + k, c), above(3 * g + k - 1, c))

                # p-mode and midpoint candidates
                resid = [[0] * 4 for _ in range(3)]
                recon_p = [[0] * 4 for _ in range(3)]
                recon_m = [[0] * 4 for _ in range(3)]
                mpp = [[0] * 4 for _ in range(3)]
                h = (1 << q) // 2
                clamped = 0
                for k in range(3):
                    for c in range(n):
                        resid[k][c], recon_p[k][c] = quantize(x[k][c], pred[k][c], q, cfg.bpc)
                        if recon_p[k][c] != pred[k][c] + (resid[k][c] << q):
                            clamped += 1
                        mpp[k][c] = x[k][c] >> q
                        recon_m[k][c] = mpp[k][c] * (1 << q) + h
                need = [max(size_of(resid[k][c]) for k in range(3)) if c < n else 0 for c in range(4)]
                sent = [max(need[c], predicted[c]) for c in range(4)]
                len_p = []
                len_m = []
                for c in range(4):
                    if c >= n:
                        len_p.append(0)
                        len_m.append(0)
                        continue
                    prefix = sent[c] - predicted[c] + (1 if sent[c] < cfg.bpc + 1 else 0)
                    len_p.append(prefix + 3 * sent[c] + (1 if c == 0 else 0))
                    len_m.append(3 * (cfg.bpc - q) + (2 if c == 0 else 0))
                use_mpp = any(len_p[c] > len_m[c] for c in range(n))

                def worst(recon):
                    return max(sum(abs(x[k][c] - recon[k][c]) for c in range(n)) for k in range(3))

                chosen = recon_m if use_mpp else recon_p
                error = worst(chosen)

                # history
                best = []
                for k in range(3):
                    errs = [sum(abs(x[k][c] - history[j][c]) for c in range(n)) for j in range(len(history))]
                    if errs:
                        j = min(range(len(errs)), key=lambda j: (errs[j], j))
                        best.append((j, errs[j]))
                use_ich = bool(history) and max(e for _, e in best) <= error

                if use_ich:
                    mode = 1
                    recon = [list(history[j]) for j, _ in best]
                    if cfg.fmt420:
                        lens = [7, 5, 5, 0]
                    else:
                        lens = [2, 5, 5, 5]
                elif use_mpp:
                    mode = 2
                    recon = recon_m
                    lens = len_m
                else:
                    mode = 0
                    recon = recon_p
                    lens = len_p
                recon = [[recon[k][c] if c < n else 0 for c in range(4)] for k in range(3)]

                record = {
                    'mode': mode, 'q': q, 'len': lens, 'bits': sum(lens),
                    'first': slice_group == 0,
                    'last': y == cfg.slice_height - 1 and g == cfg.groups - 1,
                    'size': sent, 'delta': [sent[c] - predicted[c] for c in range(4)],
                    'value': [[(mpp if mode == 2 else resid)[k][c] for k in range(3)] for c in range(4)],
                    'index': [j for j, _ in best] if use_ich else [0, 0, 0],
                    'recon': recon, 'bp': use_bp, 'clamped': clamped,
                }
                records.append(record)

                # state after the group
                if mode == 0:
                    predicted = list(need)
                if mode == 1:
                    used = sorted(set(record['index']))
                    history = [history[j] for j in used] + [history[j] for j in range(len(history)) if j not in used]
                else:
                    history = [list(recon[2]), list(recon[1]), list(recon[0])] + history[:29]
                prior = fullness_after[-1] if slice_group else 0
                fullness_after.append(min((1 << 20) - 1, max(0, prior + 16 * record['bits'] - total)))
                for k in range(3):
                    line.append(recon[k])
                slice_group += 1
            lines.append(line)
    return records


def record_hex(r):
    value = 0
    for c in range(4):
        for k in range(3):
            value |= (r['value'][c][k] & 0x7ff) << (11 * (3 * c + k))
    lens = sum(r['len'][c] << (5 * c) for c in range(4))
    size = sum(r['size'][c] << (4 * c) for c in range(4))
    delta = sum(r['delta'][c] << (4 * c) for c in range(4))
    index = sum(r['index'][k] << (5 * k) for k in range(3))
    recon = 0
    for k in range(3):
        for c in range(4):
            recon |= r['recon'][k][c] << (40 * k + 10 * c)
    word = recon
    word |= index << 120
    word |= delta << 135
    word |= size << 151
    word |= value << 167
    word |= lens << 299
    word |= r['bits'] << 319
    word |= r['q'] << 327
    word |= r['mode'] << 331
    word |= int(r['last']) << 333
    word |= int(r['first']) << 334
    return '%084x' % word


def picture(rng, cfg, style):
    top = (1 << cfg.bpc) - 1
    width = cfg.groups * 6
    palette = [[rng.randrange(top + 1) for _ in range(4)] for _ in range(40)]
    colour = 0
    words = []
    for y in range(cfg.pic_height):
        for g in range(cfg.groups):
            fields = [0] * 12
            for k in range(3):
                xpos = 6 * g + 2 * k
                if style == 'palette':
                    if rng.random() < 0.3:
                        colour = rng.randrange(40)
                    pixel = palette[colour]
                elif style == 'noise':
                    pixel = [rng.randrange(top + 1) for _ in range(4)]
                elif style == 'edge':
                    bright = (xpos // 7 + y) % 3 == 0
                    pixel = [top - rng.randrange(3) if bright else rng.randrange(8) for _ in range(4)]
                elif style == 'flat':
                    pixel = [top // 3 + (rng.randrange(3) if rng.random() < 0.05 else 0) for _ in range(4)]
                else:
                    base = (xpos * top) // width
                    pixel = [min(top, max(0, base + rng.randrange(-3, 4) + c * 17)) for c in range(4)]
                luma2 = min(top, max(0, pixel[0] + (rng.randrange(-2, 3) if style != 'palette' else 0)))
                fields[2 * k] = pixel[0]
                fields[2 * k + 1] = luma2 if style != 'palette' else pixel[1]
                fields[6 + k] = pixel[2]
                fields[9 + k] = pixel[3]
            word = 0
            for i, f in enumerate(fields):
                junk = rng.randrange(4) << 8 if cfg.bpc == 8 else 0
                word |= (f | junk) << (10 * i)
            if cfg.fmt420:
                word |= rng.randrange(1 << 30) << 90
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--bpc', type=int, default=10)
    parser.add_argument('--fmt420', type=int, default=0)
    parser.add_argument('--groups', type=int, default=16)
    parser.add_argument('--slice-height', type=int, default=4)
    parser.add_argument('--slices', type=int, default=2)
    parser.add_argument('--bpp16', type=int, default=128)
    parser.add_argument('--rc-l13', type=int, default=0)
    parser.add_argument('--style', default='mixed')
    parser.add_argument('--gap', type=float, default=0.3)
    parser.add_argument('--odd-gaps', action='store_true',
                        help='also gaps that break the slot parity, for the line buffer alone')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    cfg = Config(args.bpc, args.fmt420, args.groups, args.slice_height,
                 args.slice_height * args.slices, args.bpp16, args.rc_l13)
    styles = ['smooth', 'palette', 'noise', 'flat', 'edge'] if args.style == 'mixed' else [args.style]
    words = []
    per_slice = cfg.groups * cfg.slice_height
    for s in range(args.slices):
        part = Config(cfg.bpc, cfg.fmt420, cfg.groups, cfg.slice_height, cfg.slice_height,
                      cfg.bpp16, cfg.rc_l13)
        words += picture(rng, part, styles[s % len(styles)])
    assert len(words) == per_slice * args.slices
    records = code_column(words, cfg)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'cfg.hex'), 'w') as f:
        for value in (cfg.bpc == 10, cfg.fmt420, cfg.bpp16, cfg.groups, cfg.slice_height,
                      cfg.pic_height, cfg.rc_l13, len(words)):
            f.write('%x\n' % int(value))
    with open(os.path.join(args.out, 'stim.hex'), 'w') as f:
        for word in words:
            gap = 0
            if rng.random() < args.gap:
                gap = rng.choice([1, 2, 3, 5, 7, 20] if args.odd_gaps else [2, 4, 6, 20])
            f.write('%02x%030x\n' % (gap, word))
    with open(os.path.join(args.out, 'exp.hex'), 'w') as f:
        for r in records:
            f.write(record_hex(r) + '\n')
    modes = [r['mode'] for r in records]
    print('groups %d  p %d  ich %d  mpp %d  bp %d  clamped %d' % (len(records), modes.count(0), modes.count(1),
                                                                 modes.count(2), sum(r['bp'] for r in records),
                                                                 sum(r['clamped'] for r in records)))


if __name__ == '__main__':
    main()
