import re
from pathlib import Path

TS_BITS = 20
TS_MOD = 1 << TS_BITS
CHANNELS = 8
LANES = 4

CHIP_ID = 0xD1F0

# register map
REG_ID = 0x0000
REG_READOUT = 0x0001
REG_LANE_EN = 0x0002
REG_FRAME_K = 0x0003
REG_TIME_START = 0x0004
REG_RX_RESET = 0x0005
REG_BIST = 0x0006
REG_STATUS = 0x0008
REG_BIST_FAIL = 0x0009
REG_REFUSED = 0x000A
REG_DROPPED = 0x000B
REG_FRAMES = 0x000C


def reg_cfd(lane):
    return 0x0100 + 0x40 * lane


def reg_ped(lane, channel):
    return 0x0108 + 0x40 * lane + channel


def reg_thr(lane, channel):
    return 0x0110 + 0x40 * lane + channel


def reg_template(lane, address, half):
    return 0x1000 + 0x200 * lane + 2 * address + half


RESET_VALUES = {
    REG_ID: CHIP_ID,
    REG_READOUT: 0,
    REG_LANE_EN: 0xF,
    REG_FRAME_K: 8,
    REG_TIME_START: 0,
    REG_RX_RESET: 0,
    REG_STATUS: 0,
    REG_BIST_FAIL: 0,
    REG_REFUSED: 0,
    REG_DROPPED: 0,
    REG_FRAMES: 0,
}
for _lane in range(LANES):
    RESET_VALUES[reg_cfd(_lane)] = 0x0068
    for _channel in range(CHANNELS):
        RESET_VALUES[reg_ped(_lane, _channel)] = 0
        RESET_VALUES[reg_thr(_lane, _channel)] = 0x3FF


def stored_value(address, data):
    """Value read back after a write of data to a configuration register."""
    data &= 0xFFFF
    if address == REG_READOUT:
        return data & 1
    if address == REG_LANE_EN:
        return data & 0xF
    if address == REG_FRAME_K:
        return min(max(data & 0xF, 8), 14)
    if address == REG_TIME_START:
        return data & 0xFFF
    if address == REG_RX_RESET:
        return data & 0xF
    for lane in range(LANES):
        if address == reg_cfd(lane):
            return data & 0xFF
        if reg_ped(lane, 0) <= address < reg_ped(lane, 0) + CHANNELS:
            return data & 0x3FF
        if reg_thr(lane, 0) <= address < reg_thr(lane, 0) + CHANNELS:
            return data & 0x3FF
    raise ValueError("not a configuration register: 0x%04x" % address)


def window_depth(package=None):
    """Fit window depth W, read from the RTL package."""
    if package is None:
        package = Path(__file__).resolve().parent.parent / "rtl" / "roc_pkg.sv"
    text = Path(package).read_text()
    found = re.search(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError("WINDOW not found in %s" % package)
    return int(found.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


class LaneConfig:
    """Registers of one lane. f, d and p are the raw register fields."""

    def __init__(self, f=8, d=2, p=1, ped=None, thr=None, templates=None):
        self.f = f
        self.d = d
        self.p = p
        self.ped = list(ped) if ped is not None else [0] * CHANNELS
        self.thr = list(thr) if thr is not None else [0x3FF] * CHANNELS
        # 256 words of 32 bits, None where never written
        self.templates = list(templates) if templates is not None else [None] * 256

    @property
    def delay(self):
        return 1 if self.d == 0 else self.d

    @property
    def offset(self):
        return 2 if self.p == 3 else self.p

    def cfd_word(self):
        return (self.f & 0xF) | ((self.d & 3) << 4) | ((self.p & 3) << 6)


class Candidate:
    def __init__(self, n, q, qualified, offset, window, crossing):
        self.n = n
        self.q = q
        self.start = n - offset
        self.end = n - offset + window - 1
        self.qualified = qualified
        self.opened_qualified = qualified
        self.lobe = True
        self.pileup = False
        self.y = crossing


def channel_windows(raw, config, channel, window, events=None):
    """CFD, arming and candidates of one channel.

    raw holds the raw samples from sample time S on. Returns the fit requests
    as (n, q, start, end, pileup, (y[n - 1], y[n])), in the order their
    windows close. events, a dict, counts the less common decisions.
    """
    if events is None:
        events = {}
    ped = config.ped[channel]
    thr = config.thr[channel]
    f = config.f
    delay = config.delay
    offset = config.offset
    x = [signed(r - ped, 11) for r in raw]
    y = [None] * len(x)
    for m in range(delay, len(x)):
        y[m] = signed(f * x[m] - 16 * x[m - delay], 16)
    above = [value > thr for value in x]

    requests = []
    armed = False
    candidate = None
    for m in range(4, len(x)):
        crossing = y[m - 1] >= 0 and y[m] < 0

        # negative lobe of the open candidate
        if candidate is not None and candidate.n < m <= candidate.end:
            if y[m] < 0 and candidate.lobe:
                candidate.qualified = candidate.qualified or above[m]
            if y[m] >= 0:
                candidate.lobe = False

        # crossing: open, replace or mark pile-up
        if crossing:
            q = (64 * y[m - 1]) // (y[m - 1] - y[m])
            assert 0 <= q <= 63
            qualified = armed or above[m]
            if candidate is None or not candidate.qualified:
                if candidate is not None:
                    events["replaced"] = events.get("replaced", 0) + 1
                    if above[m]:
                        events["replaced above"] = events.get("replaced above", 0) + 1
                candidate = Candidate(m, q, qualified, offset, window, (y[m - 1], y[m]))
            else:
                candidate.pileup = True
                events["pile-up"] = events.get("pile-up", 0) + 1

        # window close
        if candidate is not None and m == candidate.end:
            if candidate.qualified and not candidate.opened_qualified:
                events["lobe"] = events.get("lobe", 0) + 1
            if candidate.qualified:
                requests.append((candidate.n, candidate.q, candidate.start,
                                 candidate.end, candidate.pileup, candidate.y))
            candidate = None

        # arming
        if y[m] >= 0 and y[m - 1] < 0:
            armed = above[m]
        elif y[m] >= 0:
            armed = armed or above[m]
    return requests, x


def template_address(position, q):
    return ((position & 7) << 5) | ((q >> 1) & 31)


def fit(x, raw, request, config, window):
    """Charge and fine time of one fit request, with the template addresses."""
    n, q, start, end, pileup, crossing = request
    charge_sum = 0
    time_sum = 0
    addresses = []
    for position in range(window):
        address = template_address(position, q)
        addresses.append(address)
        word = config.templates[address]
        if word is None:
            word = 0
        weight_q = signed(word >> 16, 16)
        weight_t = signed(word, 16)
        charge_sum += weight_q * x[start + position]
        time_sum += weight_t * x[start + position]
    charge = clamp((charge_sum + 2048) >> 12, 0, 16383)
    if charge_sum > 0:
        step = min(abs(time_sum) // charge_sum, 255)
        correction = step if time_sum >= 0 else -step
    else:
        correction = 0
    fine = clamp(q + correction, 0, 63)
    saturated = any(r == 1023 for r in raw[start:end + 1])
    detail = {
        "Q": charge_sum,
        "T": time_sum,
        "q": q,
        "y": crossing,
        "s": correction,
        "addresses": addresses,
    }
    return charge, fine, saturated, detail


def hit_word(timestamp, fine, charge, lane, channel, saturated, pileup, late=False):
    return (((timestamp % TS_MOD) << 28) | ((fine & 63) << 22)
            | ((charge & 0x3FFF) << 8) | ((lane & 3) << 6) | ((channel & 7) << 3)
            | (int(saturated) << 2) | (int(pileup) << 1) | int(late))


class Hit:
    def __init__(self, lane, channel, n, fine, charge, saturated, pileup, detail):
        self.lane = lane
        self.channel = channel
        self.index = n - 1
        self.window_end = None
        self.fine = fine
        self.charge = charge
        self.saturated = saturated
        self.pileup = pileup
        self.detail = detail

    def word(self, start=0):
        return hit_word(start + self.index, self.fine, self.charge, self.lane,
                        self.channel, self.saturated, self.pileup)


def lane_hits(samples, config, lane, window):
    """Hits of one lane. samples[c] holds the raw samples of channel c."""
    hits = []
    for channel in range(CHANNELS):
        raw = samples[channel]
        requests, x = channel_windows(raw, config, channel, window)
        for request in requests:
            charge, fine, saturated, detail = fit(x, raw, request, config, window)
            hit = Hit(lane, channel, request[0], fine, charge, saturated,
                      request[4], detail)
            hit.window_end = request[3]
            hits.append(hit)
    hits.sort(key=lambda h: (h.window_end, h.channel))
    return hits


def run_hits(stream, configs, window, lanes=(0, 1, 2, 3)):
    """Hits of a run in merge order, equal timestamps in any order.

    stream[lane][channel] holds the raw samples from sample time S on, so a
    hit's index is its timestamp less S, modulo 2^20.
    """
    hits = []
    for lane in lanes:
        hits.extend(lane_hits(stream[lane], configs[lane], lane, window))
    hits.sort(key=lambda h: (h.index, h.lane, h.channel))
    return hits


def queue_depth(window):
    return 8 if window >= 6 else 16


def fit_order(windows, word_cycle, window, skew=0):
    """Windows of one lane that the fit drops.

    windows holds (end, channel) for each fit request, end being the sample time of
    its last sample. word_cycle(sample, channel) is the core cycle in which that word
    is counted in the window store, which is also the cycle of a request that closes
    on it. A fit takes W cycles. The store keeps W + 3 samples of a channel, so a
    window is dropped once its channel has taken four more samples before its fit
    starts, either at the head of the queue or in the first fit cycle. skew moves
    those later samples by whole cycles, to test the margin of a case.
    """
    if not windows:
        return set()
    requests = {}
    for end, channel in windows:
        requests.setdefault(word_cycle(end, channel), []).append((end, channel))
    for cycle, found in requests.items():
        if len(found) > 1:
            raise ValueError("two requests in cycle %d: %s" % (cycle, found))

    def taken(entry, cycle):
        end, channel = entry
        count = 0
        while word_cycle(end + count + 1, channel) + skew <= cycle:
            count += 1
        return count

    depth = queue_depth(window)
    queue = []
    fit = None
    dropped = set()
    cycle = min(requests)
    last = max(requests)
    while cycle <= last or queue or fit is not None:
        incoming = requests.get(cycle, [None])[0]
        stale = fit is not None and fit[1] == 0 and taken(fit[0], cycle) >= 4
        fit_end = fit is not None and (stale or fit[1] == window - 1)
        fit_free = fit is None or fit_end
        head_stale = bool(queue) and taken(queue[0], cycle) >= 4
        take_queue = fit_free and bool(queue) and not head_stale
        take_request = fit_free and not queue and incoming is not None
        if stale:
            dropped.add(fit[0])
        if head_stale:
            dropped.add(queue[0])
        full = len(queue) == depth
        if fit_free:
            source = queue[0] if take_queue else (incoming if take_request else None)
            next_fit = (source, 0) if source is not None else None
        else:
            next_fit = (fit[0], fit[1] + 1)
        popped = take_queue or head_stale
        if popped:
            queue.pop(0)
        if incoming is not None and not take_request:
            if not full or popped:
                queue.append(incoming)
            else:
                dropped.add(incoming)
        fit = next_fit
        cycle += 1
    return dropped


def test_mode_cycle(sample, channel):
    """Store cycle of a word in test mode, where the receivers take one word a cycle."""
    return 8 * sample + channel


def occupancy(stream, configs, lanes=(0, 1, 2, 3)):
    """Fraction of samples above threshold over the channels of the lanes."""
    above = 0
    total = 0
    for lane in lanes:
        for channel in range(CHANNELS):
            ped = configs[lane].ped[channel]
            thr = configs[lane].thr[channel]
            for r in stream[lane][channel]:
                total += 1
                above += int(signed(r - ped, 11) > thr)
    return above / total if total else 0.0


def ts_before(a, b):
    """True when timestamp a is earlier than b modulo 2^20."""
    return ((a - b) % TS_MOD) >= (TS_MOD >> 1)


def crc16(bits, crc=0xFFFF):
    """CRC-16, polynomial 0x1021, over a list of bits, most significant first."""
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def word_bits(value, width):
    return [(value >> i) & 1 for i in range(width - 1, -1, -1)]


def header_record(start, k, lanes, number):
    return ((start % TS_MOD) << 28) | (((k - 8) & 0xF) << 24) | ((lanes & 0xF) << 20) \
        | (number & 0xFFFF)


def frame_records(start, k, lanes, number, hit_words, dropped=0):
    """Header, hits and trailer of one frame, with the CRC filled in."""
    header = header_record(start, k, lanes, number)
    upper = ((len(hit_words) & 0xFFFF) << 16) | min(dropped, 0xFFFF)
    bits = word_bits(header, 48)
    for word in hit_words:
        bits += word_bits(word, 48)
    bits += word_bits(upper, 32)
    trailer = (upper << 16) | crc16(bits)
    return [header] + list(hit_words) + [trailer]


def frame_starts(start, k, count):
    """Start times of the first count frames of a run that starts at S."""
    size = 1 << k
    starts = [start % TS_MOD]
    edge = (start // size + 1) * size
    while len(starts) < count:
        starts.append(edge % TS_MOD)
        edge += size
    return starts


def frames_of_run(start, k, lanes, hit_words, count):
    """Expected frames of a run without late or dropped hits."""
    size = 1 << k
    starts = frame_starts(start, k, count)
    frames = []
    for number, begin in enumerate(starts):
        if number == 0:
            length = (-(start % size)) % size or size
        else:
            length = size
        inside = [w for w in hit_words
                  if ((w >> 28) - begin) % TS_MOD < length]
        frames.append(frame_records(begin, k, lanes, number, inside))
    return frames


def self_test():
    assert crc16([b for ch in b"123456789" for b in word_bits(ch, 8)]) == 0x29B1
    # y[n] = 0 is no crossing (F = 8, x[n] = 200, x[n - D] = 100)
    assert signed(8 * 200 - 16 * 100, 16) == 0
    assert ts_before(0xFFFFF, 0) and not ts_before(0, 0xFFFFF)


if __name__ == "__main__":
    self_test()
    print("model self-test passed, W = %d" % window_depth())
