import bisect
from types import SimpleNamespace

MAX_UNIT = 26
HISTORY_SIZE = 32
FULLNESS_MAX = (1 << 20) - 1
QUANT_TABLE = (0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7)

# output limit of an engine, in bits a group, and the floor of the slice balance
GROUP_LIMIT = 60
BALANCE_FLOOR = -1024
WORD_MASK = (1 << 64) - 1

MODE_P, MODE_ICH, MODE_MPP = 0, 1, 2
MODE_NAMES = ("P", "ICH", "MPP")


class StreamError(Exception):
    pass


def pps_word(bpc, fmt420, bpp16, pic_width, pic_height, slice_width, slice_height,
             rc_model_size=8192, chunk_size=0, version=0x12, reserved=0):
    word = version & 0xFF
    word |= (bpc & 0xF) << 8
    word |= (0 if fmt420 else 1) << 12
    word |= (1 if fmt420 else 0) << 13
    word |= (bpp16 & 0x3FF) << 16
    word |= (pic_width & 0xFFFF) << 32
    word |= (pic_height & 0xFFFF) << 48
    word |= (slice_width & 0xFFFF) << 64
    word |= (slice_height & 0xFFFF) << 80
    word |= (rc_model_size & 0xFFFF) << 96
    word |= (chunk_size & 0xFFFF) << 112

    # reserved bits 15:14 and 31:26
    word |= (reserved & 0x3) << 14
    word |= ((reserved >> 2) & 0x3F) << 26
    return word


class Pps:
    def __init__(self, words):
        self.words = list(words)
        word = self.words[0]
        self.version = word & 0xFF
        self.bpc = (word >> 8) & 0xF
        self.native_422 = (word >> 12) & 1
        self.native_420 = (word >> 13) & 1
        self.bpp16 = (word >> 16) & 0x3FF
        self.pic_width = (word >> 32) & 0xFFFF
        self.pic_height = (word >> 48) & 0xFFFF
        self.slice_width = (word >> 64) & 0xFFFF
        self.slice_height = (word >> 80) & 0xFFFF
        self.rc_model_size = (word >> 96) & 0xFFFF
        self.chunk_size = (word >> 112) & 0xFFFF

        self.fmt420 = self.native_420 == 1
        self.ncomp = 3 if self.fmt420 else 4
        self.groups = self.slice_width // 6
        self.rc_shift = 13 if self.rc_model_size == 8192 else 12
        self.target = 6 * self.bpp16

    def problem(self, num_engines):
        if self.version != 0x12:
            return "dsc_version"
        if self.bpc not in (8, 10):
            return "bits_per_component"
        if self.native_422 + self.native_420 != 1:
            return "native_422/native_420"
        if not 96 <= self.bpp16 <= 160:
            return "bits_per_pixel"
        if self.pic_width != num_engines * self.slice_width:
            return "pic_width"
        if self.slice_width % 6 or not 96 <= self.slice_width <= 3840 * 2 // num_engines:
            return "slice_width"
        if self.slice_height < 1 or (self.fmt420 and self.slice_height % 2):
            return "slice_height"
        if self.pic_height < self.slice_height or self.pic_height % self.slice_height:
            return "pic_height"
        if self.rc_model_size not in (4096, 8192):
            return "rc_model_size"
        return None

    def describe(self):
        return "%s %d-bit %d.%d bpp %dx%d slice %dx%d rc %d" % (
            "4:2:0" if self.fmt420 else "4:2:2", self.bpc, self.bpp16 // 16,
            (self.bpp16 % 16) * 10 // 16, self.pic_width, self.pic_height,
            self.slice_width, self.slice_height, self.rc_model_size)


def group_pixels(word, bpc, fmt420):
    mask = (1 << bpc) - 1
    field = [(word >> (10 * i)) & mask for i in range(12)]
    pixels = []
    for k in range(3):
        second_chroma = 0 if fmt420 else field[9 + k]
        pixels.append((field[2 * k], field[2 * k + 1], field[6 + k], second_chroma))
    return pixels


def pack_pixel(pixel):
    return pixel[0] | (pixel[1] << 10) | (pixel[2] << 20) | (pixel[3] << 30)


def quantize(residual, q):
    half = (1 << q) >> 1
    if residual >= 0:
        return (residual + half) >> q
    return -((half - residual) >> q)


def value_size(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def quant_level(fullness, bpc, rc_shift):
    return min(bpc - 1, QUANT_TABLE[min(15, fullness >> rc_shift)] + bpc - 8)


def med(a, b, n):
    if n >= max(a, b):
        return min(a, b)
    if n <= min(a, b):
        return max(a, b)
    return a + b - n


def pixel_error(x, y):
    return abs(x[0] - y[0]) + abs(x[1] - y[1]) + abs(x[2] - y[2]) + abs(x[3] - y[3])


def predict(pps, above, current, g):
    bpc = pps.bpc
    ncomp = pps.ncomp
    first = 3 * g

    # left neighbour
    left = []
    for c in range(ncomp):
        if g > 0:
            left.append(current[first - 1][c])
        elif above[c] is not None:
            left.append(above[c][0][c])
        else:
            left.append(1 << (bpc - 1))

    # block prediction vector from the line above
    use_bp = False
    vector = 0
    if g >= 2 and above[0] is not None:
        comps = [c for c in range(ncomp) if above[c] is not None]
        sad_left = 0
        sad = {3: 0, 4: 0, 5: 0, 6: 0}
        for c in comps:
            line = above[c]
            ref_left = line[first - 1][c]
            for k in range(3):
                value = line[first + k][c]
                sad_left += abs(value - ref_left)
                for v in (3, 4, 5, 6):
                    sad[v] += abs(value - line[first + k - v][c])
        vector = min((3, 4, 5, 6), key=lambda v: sad[v])
        use_bp = sad[vector] < sad_left

    prediction = []
    for k in range(3):
        i = first + k
        row = []
        for c in range(ncomp):
            if use_bp:
                row.append(current[i - vector][c])
            elif above[c] is None:
                row.append(left[c])
            else:
                line = above[c]
                row.append(med(left[c], line[i][c], line[max(i - 1, 0)][c]))
        prediction.append(row)
    return prediction, use_bp, vector


def best_entries(history, pixels):
    best = []
    for x in pixels:
        best_index = 0
        best_error = None
        for j, entry in enumerate(history):
            error = pixel_error(x, entry)
            if best_error is None or error < best_error:
                best_index = j
                best_error = error
        best.append((best_index, best_error))
    return best


def update_history(history, mode, recon, indices):
    if mode == MODE_ICH:
        used = sorted(set(indices))
        rest = [entry for j, entry in enumerate(history) if j not in used]
        return [history[j] for j in used] + rest
    return ([recon[2], recon[1], recon[0]] + history)[:HISTORY_SIZE]


class SliceState:
    def __init__(self, pps, total):
        self.pps = pps
        self.total = total
        self.lines = []
        self.history = []
        self.pred_size = [0, 0, 0, 0]
        self.fullness = 0
        self.excess = 0
        self.balance = 0
        start_q = quant_level(0, pps.bpc, pps.rc_shift)
        self.q_slots = [start_q, start_q]
        self.index = 0

    def start_line(self):
        self.lines.append([])

    def above(self):
        y = len(self.lines) - 1
        lines = []
        for c in range(4):
            back = 2 if (c >= 2 and self.pps.fmt420) else 1
            lines.append(self.lines[y - back] if y >= back else None)
        return lines

    def quant(self):
        return self.q_slots[self.index % 2]

    def next_quant(self):
        pps = self.pps
        left = min(31, self.total - 1 - self.index)
        if self.balance > 43 * left - 226 - 88 * pps.ncomp:
            return pps.bpc - 1
        return max(quant_level(self.fullness, pps.bpc, pps.rc_shift),
                   pps.bpc - 8 + min(7, self.excess >> 6))

    def commit(self, mode, recon, indices, sizes, bits):
        pps = self.pps
        self.history = update_history(self.history, mode, recon, indices)
        if mode == MODE_P:
            self.pred_size[:pps.ncomp] = sizes

        # buffer model sets q of the group after next
        fullness = self.fullness + 16 * bits - pps.target
        self.fullness = min(FULLNESS_MAX, max(0, fullness))
        self.excess = max(0, self.excess + bits - GROUP_LIMIT)
        self.balance = max(BALANCE_FLOOR, self.balance + bits - GROUP_LIMIT)
        self.q_slots[self.index % 2] = self.next_quant()
        self.index += 1
        self.lines[-1].extend(recon)


class SliceEncoder(SliceState):
    def code_group(self, g, pixels):
        pps = self.pps
        bpc = pps.bpc
        ncomp = pps.ncomp
        top = (1 << bpc) - 1
        q = self.quant()
        scale = 1 << q
        prediction, use_bp, vector = predict(pps, self.above(), self.lines[-1], g)

        # p-mode residuals and reconstruction
        residuals = []
        p_recon = []
        for k in range(3):
            values = []
            rec = [0, 0, 0, 0]
            for c in range(ncomp):
                e = quantize(pixels[k][c] - prediction[k][c], q)
                values.append(e)
                rec[c] = min(top, max(0, prediction[k][c] + e * scale))
            residuals.append(values)
            p_recon.append(tuple(rec))
        sizes = [max(value_size(residuals[k][c]) for k in range(3)) for c in range(ncomp)]
        unit_size = [max(sizes[c], self.pred_size[c]) for c in range(ncomp)]
        p_length = []
        for c in range(ncomp):
            prefix = unit_size[c] - self.pred_size[c] + (1 if unit_size[c] < bpc + 1 else 0)
            p_length.append(prefix + 3 * unit_size[c] + (1 if c == 0 else 0))

        # midpoint prediction
        m_width = bpc - q
        m_length = [3 * m_width + (2 if c == 0 else 0) for c in range(ncomp)]
        m_values = [[pixels[k][c] >> q for c in range(ncomp)] for k in range(3)]
        m_recon = []
        for k in range(3):
            rec = [0, 0, 0, 0]
            for c in range(ncomp):
                rec[c] = (m_values[k][c] << q) + (scale >> 1)
            m_recon.append(tuple(rec))

        # mode decision
        use_mpp = any(p_length[c] > m_length[c] for c in range(ncomp))
        candidate = m_recon if use_mpp else p_recon
        candidate_error = max(pixel_error(pixels[k], candidate[k]) for k in range(3))
        count = len(self.history)
        best = best_entries(self.history, pixels) if count else []
        use_ich = count >= 1 and max(error for _, error in best) <= candidate_error

        # units
        indices = [j for j, _ in best]
        if use_ich:
            mode = MODE_ICH
            recon = [self.history[j] for j in indices]
            if ncomp == 4:
                units = [[(2, 2)]] + [[(indices[k], 5)] for k in range(3)]
            else:
                units = [[(2, 2), (indices[0], 5)], [(indices[1], 5)], [(indices[2], 5)]]
        elif use_mpp:
            mode = MODE_MPP
            recon = m_recon
            units = []
            for c in range(ncomp):
                unit = [(3, 2)] if c == 0 else []
                unit += [(m_values[k][c], m_width) for k in range(3)]
                units.append(unit)
        else:
            mode = MODE_P
            recon = p_recon
            units = []
            for c in range(ncomp):
                size = unit_size[c]
                ones = size - self.pred_size[c]
                unit = [(0, 1)] if c == 0 else []
                unit.append(((1 << ones) - 1, ones))
                if size < bpc + 1:
                    unit.append((0, 1))
                unit += [(residuals[k][c] & ((1 << size) - 1), size) for k in range(3)]
                units.append(unit)

        record = SimpleNamespace()
        record.g = g
        record.q = q
        record.use_bp = use_bp
        record.vector = vector
        record.mode = mode
        record.units = units
        record.lengths = [sum(width for _, width in unit) for unit in units]
        record.recon = recon
        record.count = count
        record.indices = indices
        self.commit(mode, recon, indices, sizes, sum(record.lengths))
        record.fullness = self.fullness
        return record


class BitWriter:
    def __init__(self):
        self.acc = 0
        self.count = 0
        self.words = []
        self.done_at = []

    def put(self, value, width, when):
        self.acc = (self.acc << width) | value
        self.count += width
        if self.count >= 64:
            self.count -= 64
            self.words.append(self.acc >> self.count)
            self.acc &= (1 << self.count) - 1
            self.done_at.append(when)

    def close(self, when):
        if self.count:
            self.words.append(self.acc << (64 - self.count))
            self.done_at.append(when)
            self.acc = 0
            self.count = 0


def encode_slice(pps, rows):
    ncomp = pps.ncomp
    total = len(rows) * pps.groups
    encoder = SliceEncoder(pps, total)
    writers = [BitWriter() for _ in range(ncomp)]
    level = [64] * ncomp
    requests = [(c, -1) for c in range(ncomp)]
    requested = [1] * ncomp
    records = []
    n = 0
    for y, row in enumerate(rows):
        encoder.start_line()
        for g, word in enumerate(row):
            record = encoder.code_group(g, group_pixels(word, pps.bpc, pps.fmt420))
            record.y = y
            for c, unit in enumerate(record.units):
                for value, width in unit:
                    writers[c].put(value, width, n)

            # funnel requests
            issued = list(range(ncomp)) if n == 0 else []
            if n < total - 1:
                for c in range(ncomp):
                    level[c] -= record.lengths[c]
                for c in range(ncomp):
                    if level[c] < MAX_UNIT:
                        level[c] += 64
                        issued.append(c)
                        requested[c] += 1
                        requests.append((c, n))
            else:
                for c in range(ncomp):
                    writers[c].close(n)
                    while requested[c] < len(writers[c].words):
                        issued.append(c)
                        requested[c] += 1
                        requests.append((c, n))
            record.requests = issued
            records.append(record)
            n += 1

    # mux words in request order
    words = []
    taken = [0] * ncomp
    for c, _ in requests:
        j = taken[c]
        taken[c] += 1
        words.append(writers[c].words[j] if j < len(writers[c].words) else 0)
    if len(words) % 2:
        words.append(0)
    if 64 * len(words) > GROUP_LIMIT * total:
        raise StreamError("slice of %d groups takes %d mux words" % (total, len(words)))

    result = SimpleNamespace()
    result.words = words
    result.recon = encoder.lines
    result.records = records
    result.region = region_peak(requests, writers, n - 1)
    return result


def region_peak(requests, writers, end):
    # words held in each region when the output takes every word as soon as it
    # is requested and complete, counted at group boundaries
    sent = [[] for _ in writers]
    taken = [0] * len(writers)
    clock = -1
    for c, issue in requests:
        j = taken[c]
        taken[c] += 1
        done = writers[c].done_at[j] if j < len(writers[c].done_at) else end
        clock = max(clock, issue, done)
        if j < len(writers[c].done_at):
            sent[c].append(clock)
    peak = 0
    for c, writer in enumerate(writers):
        for t in writer.done_at:
            held = bisect.bisect_right(writer.done_at, t) - bisect.bisect_right(sent[c], t)
            peak = max(peak, held)
    return peak


def slice_output(engine, result):
    words = result.words
    out = []
    for i in range(0, len(words), 2):
        last = 1 if i + 2 == len(words) else 0
        out.append((engine, 0, last, (words[i] << 64) | words[i + 1]))
    return out


def encode_frame(pps, data, num_engines):
    columns = [data[e::num_engines] for e in range(num_engines)]
    groups = pps.groups
    height = pps.slice_height
    frame = SimpleNamespace()
    frame.pps = pps
    frame.engines = []
    for column in columns:
        rows = [column[r * groups:(r + 1) * groups] for r in range(pps.pic_height)]
        slices = []
        for top in range(0, pps.pic_height, height):
            slices.append(encode_slice(pps, rows[top:top + height]))
        frame.engines.append(slices)

    frame.out = [(0, 1, 0, word) for word in pps.words]
    for e, slices in enumerate(frame.engines):
        for result in slices:
            frame.out += slice_output(e, result)
    return frame


def encode_words(words, num_engines=2):
    errors = [0] * len(words)
    events = []
    frames = []
    collected = []
    frame_pps = None
    frame_data = []
    frame_size = 0

    for index, (cfg, data) in enumerate(words):
        if frame_pps is not None:
            if cfg:
                errors[index] = 1
                events.append((index, "misplaced PPS word"))
                continue
            frame_data.append(data)
            if len(frame_data) == frame_size:
                frames.append(encode_frame(frame_pps, frame_data, num_engines))
                frame_pps = None
            continue

        if cfg:
            collected.append(data)
            if len(collected) == 8:
                pps = Pps(collected)
                problem = pps.problem(num_engines)
                if problem:
                    errors[index] = 1
                    events.append((index, "refused PPS (%s)" % problem))
                else:
                    frame_pps = pps
                    frame_data = []
                    frame_size = pps.pic_height * pps.pic_width // 6
                collected = []
            continue

        errors[index] = 1
        if collected:
            events.append((index, "short PPS (%d words)" % len(collected)))
            collected = []
        else:
            events.append((index, "stray data word"))

    if frame_pps is not None:
        raise ValueError("input ends inside a frame")

    result = SimpleNamespace()
    result.errors = errors
    result.events = events
    result.frames = frames
    result.out = [word for frame in frames for word in frame.out]
    return result


class Funnel:
    def __init__(self):
        self.acc = 0
        self.count = 0
        self.words = 0
        self.used = 0

    def fill(self, word):
        self.acc = (self.acc << 64) | word
        self.count += 64
        self.words += 1

    def read(self, width):
        if width > self.count:
            raise StreamError("funnel underflow")
        self.count -= width
        self.used += width
        value = self.acc >> self.count
        self.acc &= (1 << self.count) - 1
        return value


class MuxSource:
    def __init__(self, out_words):
        self.out_words = out_words
        self.position = 0

    def next(self):
        index = self.position // 2
        if index >= len(self.out_words):
            raise StreamError("stream ends early")
        data = self.out_words[index][1]
        self.position += 1
        return data & WORD_MASK if self.position % 2 == 0 else data >> 64

    def end_slice(self, start):
        first = start // 2
        last = self.position // 2 - 1
        flags = [self.out_words[i][0] for i in range(first, last + 1)]
        if flags[-1] != 1 or any(flags[:-1]):
            raise StreamError("out_last misplaced in words %d to %d" % (first, last))


def signed(value, width):
    if width and value >> (width - 1):
        return value - (1 << width)
    return value


def decode_slice(pps, source):
    bpc = pps.bpc
    ncomp = pps.ncomp
    top = (1 << bpc) - 1
    total = pps.slice_height * pps.groups
    state = SliceState(pps, total)
    start = source.position
    funnels = [Funnel() for _ in range(ncomp)]
    for funnel in funnels:
        funnel.fill(source.next())

    syntax = []
    n = 0
    for y in range(pps.slice_height):
        state.start_line()
        for g in range(pps.groups):
            q = state.quant()
            scale = 1 << q
            prediction, _, _ = predict(pps, state.above(), state.lines[-1], g)
            used = sum(funnel.used for funnel in funnels)

            if funnels[0].read(1) == 0:
                mode = MODE_P
            elif funnels[0].read(1) == 0:
                mode = MODE_ICH
            else:
                mode = MODE_MPP

            indices = []
            sizes = []
            if mode == MODE_ICH:
                if ncomp == 4:
                    indices = [funnels[k + 1].read(5) for k in range(3)]
                else:
                    indices = [funnels[k].read(5) for k in range(3)]
                if max(indices) >= len(state.history):
                    raise StreamError("history index %d beyond count %d" % (max(indices), len(state.history)))
                recon = [state.history[j] for j in indices]
            elif mode == MODE_MPP:
                width = bpc - q
                rec = [[0, 0, 0, 0] for _ in range(3)]
                for c in range(ncomp):
                    for k in range(3):
                        rec[k][c] = (funnels[c].read(width) << q) + (scale >> 1)
                recon = [tuple(pixel) for pixel in rec]
            else:
                rec = [[0, 0, 0, 0] for _ in range(3)]
                for c in range(ncomp):
                    size = state.pred_size[c]
                    while size < bpc + 1 and funnels[c].read(1):
                        size += 1
                    values = [signed(funnels[c].read(size), size) for k in range(3)]
                    sizes.append(max(value_size(e) for e in values))
                    if size != max(sizes[c], state.pred_size[c]):
                        raise StreamError("unit %d of size %d holds residuals of size %d"
                                          % (c, size, sizes[c]))
                    for k in range(3):
                        p = prediction[k][c]
                        if not quantize(-p, q) <= values[k] <= quantize(top - p, q):
                            raise StreamError("residual %d out of reach of prediction %d"
                                              % (values[k], p))
                        rec[k][c] = min(top, max(0, p + values[k] * scale))
                recon = [tuple(pixel) for pixel in rec]

            bits = sum(funnel.used for funnel in funnels) - used
            state.commit(mode, recon, indices, sizes, bits)
            syntax.append((mode, indices))

            # funnel requests
            if n < total - 1:
                for funnel in funnels:
                    if funnel.count < MAX_UNIT:
                        funnel.fill(source.next())
            n += 1

    # remaining words, fill and pad
    for funnel in funnels:
        while funnel.words * 64 < funnel.used:
            funnel.fill(source.next())
    for c, funnel in enumerate(funnels):
        if funnel.acc:
            raise StreamError("substream %d has coded bits after the last unit" % c)
    if (source.position - start) % 2:
        if source.next():
            raise StreamError("pad word is not zero")
    source.end_slice(start)
    return state.lines, syntax


def decode_engine(pps, out_words):
    source = MuxSource(out_words)
    slices = []
    for _ in range(pps.pic_height // pps.slice_height):
        slices.append(decode_slice(pps, source))
    if source.position != 2 * len(out_words):
        raise StreamError("%d words after the last slice" % (len(out_words) - source.position // 2))
    return slices


def split_frames(out):
    frames = []
    i = 0
    while i < len(out):
        pps_words = [data for _, cfg, _, data in out[i:i + 8] if cfg]
        if len(pps_words) != 8:
            raise StreamError("frame at output word %d lacks its PPS" % i)
        i += 8
        coded = []
        while i < len(out) and not out[i][1]:
            coded.append(out[i])
            i += 1
        frames.append((Pps(pps_words), coded))
    return frames


def check_output(out, frames):
    decoded = split_frames(out)
    if len(decoded) != len(frames):
        raise StreamError("%d frames in the output, %d coded" % (len(decoded), len(frames)))
    for number, ((pps, coded), frame) in enumerate(zip(decoded, frames)):
        engines = pps.pic_width // pps.slice_width
        for e in range(engines):
            words = [(last, data) for engine, _, last, data in coded if engine == e]
            slices = decode_engine(pps, words)
            for s, (lines, syntax) in enumerate(slices):
                where = "frame %d engine %d slice %d" % (number, e, s)
                expected = frame.engines[e][s]
                for y, (line, want) in enumerate(zip(lines, expected.recon)):
                    if line != want:
                        i = next(i for i in range(len(line)) if line[i] != want[i])
                        raise StreamError("%s line %d pixel %d: decoded %s, encoder %s"
                                          % (where, y, i, line[i], want[i]))

                # equal history entries make a wrong index invisible in the pixels
                for record, (mode, indices) in zip(expected.records, syntax):
                    if mode != record.mode or (mode == MODE_ICH and indices != record.indices):
                        raise StreamError("%s line %d group %d: decoded %s %s, encoder %s %s"
                                          % (where, record.y, record.g, MODE_NAMES[mode], indices,
                                             MODE_NAMES[record.mode], record.indices))


def trace_line(frame, engine, slice_index, record):
    recon = ",".join("%010x" % pack_pixel(pixel) for pixel in record.recon)
    if record.count:
        indices = ",".join(str(j) for j in record.indices)
    else:
        indices = "-"
    requests = ",".join(str(c) for c in record.requests) or "-"
    lengths = ",".join(str(length) for length in record.lengths)
    return ("f=%d e=%d s=%d y=%d g=%d q=%d bp=%d v=%d mode=%s len=%s rec=%s ich=%d idx=%s F=%d req=%s"
            % (frame, engine, slice_index, record.y, record.g, record.q, record.use_bp,
               record.vector, MODE_NAMES[record.mode], lengths, recon, record.count,
               indices, record.fullness, requests))
