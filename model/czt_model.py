# ----------------------------------------------------------------------
# czt_model.py   bit-exact reference model of the chirp-Z engine
# ----------------------------------------------------------------------

import math
from collections import deque

import numpy

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

POINTS          = 512
BINS            = 256
BEATS           = 64
BUTTERFLIES     = 64
LANES           = 8
SLOTS           = 4
LATENCY         = 12
K               = 46341
UNITY           = 65536
FIFO_ROUND_TRIP = 4
OFFER_DELAY     = 4
DRAIN_RELEASE   = 2
SLOT_RELEASE    = 3

LANES_L4        = 4
LATENCY_L4      = 13

PASSES          = ("F1", "F2", "F3", "I1", "I2", "I3")
PORT_A_PASSES   = ("F2", "F3", "I1", "I2", "I3")

PHASE_MASK      = 0xFFFFFFFF
WORD_MASK       = 0xFFFF

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# Lanes of each issue cycle of a butterfly: all eight at once, or the even
# half and then the odd half.
ISSUE_LANES = {
    8: (tuple(range(8)),),
    4: ((0, 2, 4, 6), (1, 3, 5, 7)),
}

# Butterfly latency, cycles between input beats, the butterfly cycle in
# which the kernel read is at the kernel bank pins, and the budget of
# cycles a window.
LEVELS = {
    8: {"latency": LATENCY,    "beat_spacing": 1, "kernel_read": 3, "budget": 400},
    4: {"latency": LATENCY_L4, "beat_spacing": 2, "kernel_read": 4, "budget": 800},
}


def level_latency(lanes, latency=None):
    return LEVELS[lanes]["latency"] if latency is None else latency


def issues_per_butterfly(lanes):
    return len(ISSUE_LANES[lanes])

# ----------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value):
    return max(-32768, min(32767, value))


# ----------------------------------------------------------------------
# Complex words
# ----------------------------------------------------------------------


def to_signed16(value):
    value &= WORD_MASK
    return value - 0x10000 if value & 0x8000 else value


def pack_word(point):
    real, imag = point
    return ((imag & WORD_MASK) << 16) | (real & WORD_MASK)


def unpack_word(word):
    return (to_signed16(word), to_signed16(word >> 16))


# ----------------------------------------------------------------------
# Quarter-wave table
# ----------------------------------------------------------------------

QUARTER_WAVE = tuple(math.floor(32767 * math.sin(math.pi * i / 512) + 0.5)
                     for i in range(257))


def coefficient(phase):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    low = QUARTER_WAVE[index]
    high = QUARTER_WAVE[256 - index]
    if quadrant == 0:
        return (high, low)
    if quadrant == 1:
        return (-low, high)
    if quadrant == 2:
        return (-high, -low)
    return (low, -high)


# ----------------------------------------------------------------------
# Complex product
# ----------------------------------------------------------------------


def complex_product(point, weight):
    a, b = point
    c, d = weight
    return (sat(rnd(a * c - b * d, 15)), sat(rnd(a * d + b * c, 15)))


# ----------------------------------------------------------------------
# Radix-8 butterfly
# ----------------------------------------------------------------------

FORWARD_WEIGHTS = ((UNITY, 0), (K, -K), (0, -UNITY), (-K, -K),
                   (-UNITY, 0), (-K, K), (0, UNITY), (K, K))
INVERSE_WEIGHTS = tuple((real, -imag) for real, imag in FORWARD_WEIGHTS)


def butterfly(points, inverse=False):
    weights = INVERSE_WEIGHTS if inverse else FORWARD_WEIGHTS
    results = []
    for k in range(8):
        sum_real = 0
        sum_imag = 0
        for n, (a, b) in enumerate(points):
            c, d = weights[(n * k) % 8]
            sum_real += a * c - b * d
            sum_imag += a * d + b * c
        results.append((sat(rnd(sum_real, 19)), sat(rnd(sum_imag, 19))))
    return results


# ----------------------------------------------------------------------
# Chirp generator
# ----------------------------------------------------------------------


def chirp_phase(chirp, theta, n):
    return (chirp * n * n - theta * n) & PHASE_MASK


def chirp_phases(chirp, theta):
    """Phases of the four lanes for each of the 64 beats, by accumulation."""
    phases = [(4096 * chirp * i * i - 64 * theta * i) & PHASE_MASK
              for i in range(4)]
    steps = [(chirp * (128 * i + 1) - theta) & PHASE_MASK for i in range(4)]
    step_increment = (2 * chirp) & PHASE_MASK
    beats = []
    for _ in range(BEATS):
        beats.append(list(phases))
        for i in range(4):
            phases[i] = (phases[i] + steps[i]) & PHASE_MASK
            steps[i] = (steps[i] + step_increment) & PHASE_MASK
    return beats


# ----------------------------------------------------------------------
# Premultiplier
# ----------------------------------------------------------------------


def premultiply(samples, chirp, theta):
    """Products of the 256 samples, indexed by sample number."""
    products = [None] * BINS
    for beat, phases in enumerate(chirp_phases(chirp, theta)):
        for lane in range(4):
            n = beat + 64 * lane
            products[n] = complex_product(samples[n], coefficient(phases[lane]))
    return products


# ----------------------------------------------------------------------
# Pass locations and coefficients
# ----------------------------------------------------------------------


def lane_location(pass_name, b, lane):
    if pass_name in ("F1", "I3"):
        return 64 * lane + b
    if pass_name in ("F2", "I2"):
        return 64 * (b // 8) + 8 * lane + b % 8
    return 8 * b + lane


def forward_twiddle(t):
    return (-t << 23) & PHASE_MASK


def inverse_twiddle(t):
    return (t << 23) & PHASE_MASK


def lane_phase(pass_name, b, lane, chirp):
    if pass_name == "F1":
        return forward_twiddle(lane * b)
    if pass_name == "F2":
        return forward_twiddle(8 * lane * (b % 8))
    if pass_name == "I1":
        return inverse_twiddle(8 * (b % 8) * lane)
    if pass_name == "I2":
        return inverse_twiddle((b // 8) * (8 * lane + b % 8))
    if pass_name == "I3":
        return (chirp * (64 * lane + b) ** 2) & PHASE_MASK
    raise ValueError("pass %s takes kernel words" % pass_name)


def lane_coefficient(pass_name, b, lane, chirp, kernel):
    if pass_name == "F3":
        return kernel[8 * b + lane]
    return coefficient(lane_phase(pass_name, b, lane, chirp))


# ----------------------------------------------------------------------
# One pass in place
# ----------------------------------------------------------------------


def first_pass_points(products, b):
    """F1 butterfly b takes samples b + 64 i in lanes 0 to 3 and zero padding."""
    return [products[b + 64 * lane] for lane in range(4)] + [(0, 0)] * 4


def run_pass(memory, pass_name, chirp, kernel, products=None):
    inverse = pass_name.startswith("I")
    for b in range(BUTTERFLIES):
        locations = [lane_location(pass_name, b, lane) for lane in range(LANES)]
        if pass_name == "F1":
            points = first_pass_points(products, b)
        else:
            points = [memory[location] for location in locations]
        results = butterfly(points, inverse)
        for lane, location in enumerate(locations):
            weight = lane_coefficient(pass_name, b, lane, chirp, kernel)
            memory[location] = complex_product(results[lane], weight)
    return memory


# ----------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------


def window_samples(beats, last_beat=BEATS - 1):
    """Samples of a window from its input beats, zero after the last beat."""
    samples = [(0, 0)] * BINS
    for j in range(last_beat + 1):
        for lane in range(4):
            samples[j + 64 * lane] = unpack_word(beats[j] >> (32 * lane))
    return samples


def transform_window(samples, theta, chirp, kernel, memory=None):
    """All 512 locations after I3. The starting contents are never read."""
    if memory is None:
        memory = [(0, 0)] * POINTS
    memory = list(memory)
    products = premultiply(samples, chirp, theta)
    for pass_name in PASSES:
        run_pass(memory, pass_name, chirp, kernel, products)
    return memory


def window_bins(samples, theta, chirp, kernel):
    return transform_window(samples, theta, chirp, kernel)[:BINS]


# ----------------------------------------------------------------------
# Four-lane butterfly in halves
# ----------------------------------------------------------------------


def quarter_turn(point, turns):
    """Point times (-j)^turns, exact."""
    a, b = point
    return ((a, b), (b, -a), (-a, -b), (-b, a))[turns % 4]


def four_point_sums(points, inverse=False):
    """Exact four-point DFT of the even or odd points of a butterfly.

    The weights are powers of -j, or of +j for the inverse direction, at a
    scale of 1.
    """
    sign = -1 if inverse else 1
    sums = []
    for k in range(4):
        real = 0
        imag = 0
        for i, point in enumerate(points):
            a, b = quarter_turn(point, sign * i * k)
            real += a
            imag += b
        sums.append((real, imag))
    return sums


def join_halves(even_sums, odd_sums, k, inverse=False):
    """S[k] = 65536 E4[k mod 4] + w(k) O4[k mod 4], exact."""
    weights = INVERSE_WEIGHTS if inverse else FORWARD_WEIGHTS
    c, d = weights[k]
    even_real, even_imag = even_sums[k % 4]
    odd_real, odd_imag = odd_sums[k % 4]
    return (UNITY * even_real + odd_real * c - odd_imag * d,
            UNITY * even_imag + odd_real * d + odd_imag * c)


def butterfly_halves(even_points, odd_points, inverse=False):
    """Outputs of the even output lanes and then of the odd output lanes."""
    even_sums = four_point_sums(even_points, inverse)
    odd_sums = four_point_sums(odd_points, inverse)
    outputs = []
    for lanes in ISSUE_LANES[LANES_L4]:
        half = []
        for k in lanes:
            sum_real, sum_imag = join_halves(even_sums, odd_sums, k, inverse)
            half.append((sat(rnd(sum_real, 19)), sat(rnd(sum_imag, 19))))
        outputs.append(half)
    return outputs


# ----------------------------------------------------------------------
# Four-lane passes
# ----------------------------------------------------------------------


def premultiplier_cycles(samples, chirp, theta):
    """Sample numbers and products of the two multipliers, cycle by cycle.

    Beat j takes two cycles: samples j and j + 128 (lanes 0 and 2) and then
    j + 64 and j + 192 (lanes 1 and 3), which are the non-zero points of the
    even and the odd half of F1 butterfly j.
    """
    cycles = []
    for beat, phases in enumerate(chirp_phases(chirp, theta)):
        for lanes in ((0, 2), (1, 3)):
            pair = []
            for lane in lanes:
                n = beat + 64 * lane
                pair.append((n, complex_product(samples[n], coefficient(phases[lane]))))
            cycles.append(pair)
    return cycles


def first_pass_halves(pairs, b):
    """Even and odd half of F1 butterfly b, zero in lanes 4 to 7."""
    return [[product for _, product in pairs[2 * b + half]] + [(0, 0)] * 2
            for half in range(2)]


def kernel_rows(kernel):
    """Rows of the four kernel banks, each as its low and high word."""
    rows = [[[None, None] for _ in range(BUTTERFLIES)] for _ in range(4)]
    for word in range(POINTS):
        bank, row, half = kernel_bank_map(word)
        rows[bank][row][half] = kernel[word]
    return rows


def run_pass_l4(memory, pass_name, chirp, kernel, pairs=None):
    """One pass with butterflies in halves and four output multipliers.

    Multiplier q takes output lane 2q and then 2q + 1, and in F3 the held
    row b of kernel bank q gives its low word and then its high word.
    """
    inverse = pass_name.startswith("I")
    rows = kernel_rows(kernel) if pass_name == "F3" else None
    for b in range(BUTTERFLIES):
        if pass_name == "F1":
            halves = first_pass_halves(pairs, b)
        else:
            halves = [[memory[lane_location(pass_name, b, lane)] for lane in lanes]
                      for lanes in ISSUE_LANES[LANES_L4]]
        outputs = butterfly_halves(halves[0], halves[1], inverse)
        for half, lanes in enumerate(ISSUE_LANES[LANES_L4]):
            for q, lane in enumerate(lanes):
                if rows is not None:
                    weight = rows[q][b][half]
                else:
                    weight = lane_coefficient(pass_name, b, lane, chirp, kernel)
                location = lane_location(pass_name, b, lane)
                memory[location] = complex_product(outputs[half][q], weight)
    return memory


def transform_window_l4(samples, theta, chirp, kernel, memory=None):
    if memory is None:
        memory = [(0, 0)] * POINTS
    memory = list(memory)
    pairs = premultiplier_cycles(samples, chirp, theta)
    for pass_name in PASSES:
        run_pass_l4(memory, pass_name, chirp, kernel, pairs)
    return memory


def window_bins_l4(samples, theta, chirp, kernel):
    return transform_window_l4(samples, theta, chirp, kernel)[:BINS]


# ----------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------


def pack_beat(points):
    beat = 0
    for lane, point in enumerate(points):
        beat |= pack_word(point) << (32 * lane)
    return beat


def input_beats(samples):
    return [pack_beat([samples[j + 64 * lane] for lane in range(4)])
            for j in range(BEATS)]


def output_beats(bins):
    return [pack_beat(bins[4 * t:4 * t + 4]) for t in range(BEATS)]


# ----------------------------------------------------------------------
# Bank maps
# ----------------------------------------------------------------------


def location_digits(location):
    return (location >> 6) & 7, (location >> 3) & 7, location & 7


def bank_map(location, slot):
    """Working bank and word address of a location in a window slot."""
    d2, d1, d0 = location_digits(location)
    return (d2 + d1 + d0) % 8, 64 * slot + 8 * d2 + d1


def bank_rotation(b):
    return (b // 8 + b % 8) % 8


def kernel_bank_map(word):
    """Kernel bank, row and half (0 for bits 31:0) of a kernel word."""
    return (word % 8) // 2, word // 8, word % 2


# ----------------------------------------------------------------------
# Firmware kernel
# ----------------------------------------------------------------------


def digit_reverse(value):
    d2, d1, d0 = location_digits(value)
    return 64 * d0 + 8 * d1 + d2


def exact_coefficient(phase):
    angle = 2.0 * math.pi * (phase & PHASE_MASK) / 2.0 ** 32
    return complex(math.cos(angle), math.sin(angle))


def kernel_chirp(chirp):
    """h[m] = E(-C d^2) with d = m - 512 from m = 256 on."""
    chirp_values = []
    for m in range(POINTS):
        d = m if m < 256 else m - POINTS
        chirp_values.append(exact_coefficient(-chirp * d * d))
    return numpy.array(chirp_values)


def firmware_kernel(chirp):
    """Kernel words in location order and the gain G in LSB units."""
    spectrum = numpy.fft.fft(kernel_chirp(chirp))
    peak = max(numpy.abs(spectrum.real).max(), numpy.abs(spectrum.imag).max())
    gain = 32767.0 / peak
    words = [None] * POINTS
    for location in range(POINTS):
        value = spectrum[digit_reverse(location)] * gain
        real = math.floor(float(value.real) + 0.5)
        imag = math.floor(float(value.imag) + 0.5)
        words[location] = (sat(real), sat(imag))
    return words, gain


def zoom_bin_phase(theta, chirp, k):
    """Tone phase step, in turns of 2^-32 per sample, that peaks at bin k."""
    return (theta - 2 * chirp * k) & PHASE_MASK


def reference_bins(samples, theta, chirp, gain):
    """Floating-point chirp-Z transform that the engine approximates.

    The gain is in LSB of the kernel words, so the scale is G 2^-15 for the
    kernel product and 2^-9 for the two transforms together.
    """
    n = numpy.arange(BINS, dtype=numpy.int64)
    x = numpy.array([complex(real, imag) for real, imag in samples])
    bins = []
    for k in range(BINS):
        steps = (n * ((2 * chirp * k - theta) & PHASE_MASK)) & PHASE_MASK
        angles = 2.0 * numpy.pi * steps.astype(numpy.float64) / 2.0 ** 32
        bins.append(numpy.sum(x * numpy.exp(1j * angles)))
    return numpy.array(bins) * gain / 32768.0 / 2.0 ** 9


# ----------------------------------------------------------------------
# Input pacing
# ----------------------------------------------------------------------


def input_cycles(first_cycle, last_beat=BEATS - 1, lanes=LANES):
    """Cycle in which each of the 64 beats is taken or filled.

    The fill after an early TLAST keeps the beat spacing, so every beat
    index has the cycle that it would have in a full window.
    """
    spacing = LEVELS[lanes]["beat_spacing"]
    return [(first_cycle + spacing * j, "beat" if j <= last_beat else "fill")
            for j in range(BEATS)]


def fill_cycles(close_cycle, last_take, next_index, lanes=LANES):
    """Fill cycles of beats next_index to 63 after a window closes early.

    A window closes on an early TLAST (close_cycle is the cycle of that
    beat) or on a disable. The first fill follows the close and keeps the
    beat spacing from the last beat taken.
    """
    spacing = LEVELS[lanes]["beat_spacing"]
    start = max(close_cycle + 1, last_take + spacing)
    return [start + spacing * (j - next_index) for j in range(next_index, BEATS)]


def f1_issue_cycles(beat_cycle, lanes=LANES):
    """Issue cycles of the F1 butterfly of a beat, one for each half."""
    return [beat_cycle + 4 + half for half in range(issues_per_butterfly(lanes))]


# ----------------------------------------------------------------------
# Lone window timing
# ----------------------------------------------------------------------


def lone_window_cycles(latency=None, lanes=LANES):
    """Cycles of a lone window counted from the cycle h of its first beat.

    A cycle offset is also the number of rising clk edges after the edge
    that takes the first beat.
    """
    latency = level_latency(lanes, latency)
    pass_cycles = BUTTERFLIES * issues_per_butterfly(lanes)
    f1_end = f1_issue_cycles(LEVELS[lanes]["beat_spacing"] * (BEATS - 1), lanes)[-1]
    pass_starts = [4]
    pass_ends = [f1_end]
    for _ in PASSES[1:]:
        pass_starts.append(pass_ends[-1] + latency + 1)
        pass_ends.append(pass_starts[-1] + pass_cycles - 1)
    drain_start = pass_ends[-1] + 1
    return {
        "pass_starts": pass_starts,
        "pass_ends": pass_ends,
        "i3_end": pass_ends[-1],
        "drain_start": drain_start,
        "first_output": drain_start + FIFO_ROUND_TRIP,
        "last_output": drain_start + BEATS - 1 + FIFO_ROUND_TRIP,
    }


# ----------------------------------------------------------------------
# Drain read after write
# ----------------------------------------------------------------------


def drain_hazards(i3_issue_cycles, drain_read_cycles, latency=None, lanes=LANES):
    """Bins read by the drain before their I3 write can be read back.

    i3_issue_cycles holds one cycle for each issue of I3 in order, one a
    butterfly at eight lanes and two (even half, odd half) at four.
    """
    latency = level_latency(lanes, latency)
    groups = ISSUE_LANES[lanes]
    readable = {}
    for index, cycle in enumerate(i3_issue_cycles):
        b, half = divmod(index, len(groups))
        for lane in groups[half]:
            readable[lane_location("I3", b, lane)] = cycle + latency + 1
    hazards = []
    for t, cycle in enumerate(drain_read_cycles):
        for k in range(4 * t, 4 * t + 4):
            if cycle < readable[k]:
                hazards.append((k, cycle, readable[k]))
    return hazards


# ----------------------------------------------------------------------
# Window schedule
# ----------------------------------------------------------------------


def beat_offsets(late=0, lanes=LANES):
    """Cycle of each beat after the first, with late cycles spread over a window.

    At four lanes a beat that misses its cycle waits two cycles, so the
    late cycles come in pairs there.
    """
    spacing = LEVELS[lanes]["beat_spacing"]
    if late % spacing:
        raise ValueError("late cycles at %d lanes come in steps of %d" % (lanes, spacing))
    missed = late // spacing
    delayed = {1 + (BEATS - 1) * i // missed for i in range(missed)} if missed else set()
    offsets = []
    offset = 0
    for j in range(BEATS):
        if j in delayed:
            offset += spacing
        offsets.append(offset + spacing * j)
    return offsets


def schedule_windows(count, latency=None, limit=1000000, lanes=LANES,
                     source="stream", late=0):
    """Cycle-level schedule of a sequence of windows, in cycles at the bank pins.

    The sink is always ready. The source offers each first beat as below,
    and then the window's beats at the level's pacing, late by the given
    number of cycles a window.

    stream   always valid, so a first beat is offered from the cycle after
             the last beat of the window before, and the first one from
             cycle -4, so that it is taken in cycle 0
    budget   every first beat offered on the grid of the level's budget,
             the first in cycle 0, or after the window before if that is
             later
    free     each first beat offered only in a cycle in which the scheduler
             could start a new window, had it seen the beat
    a list   the cycle in which each first beat is first offered, or the
             cycle after the window before if that is later

    The scheduler chooses three cycles ahead of the bank pins and sees
    s_axis_tvalid through a register, so rule 3 counts a first beat as
    offered from OFFER_DELAY cycles after its offer. A new window is
    chosen in the cycle in which its first beat is taken, and its F1
    issues four cycles later. A pass that waits for a drain begins no
    earlier than DRAIN_RELEASE cycles after the drain's last read, and the
    drain's slot is free for a window whose first beat is taken from
    SLOT_RELEASE cycles after it. At four lanes every butterfly issues in
    two consecutive cycles, so the issue lists hold the even and odd half
    of each in turn.
    """
    latency = level_latency(lanes, latency)
    pass_issues = BUTTERFLIES * issues_per_butterfly(lanes)
    offsets = beat_offsets(late, lanes)
    windows = []
    in_flight = []
    slot_free_from = {slot: -1 for slot in range(SLOTS)}
    drains = deque()
    port_a_free_from = None
    input_window = None
    issuing = None
    last_window = None
    issues = []
    drain_reads = []
    tlast_cycles = []
    offer = -OFFER_DELAY if source == "stream" else None
    after_last_beat = None if source == "stream" else -OFFER_DELAY

    for cycle in range(limit):
        if len(tlast_cycles) == count:
            break

        # the source's offer of the next first beat
        if offer is None and len(windows) < count and after_last_beat is not None:
            if source == "budget":
                offer = max(after_last_beat, len(windows) * LEVELS[lanes]["budget"])
            elif source == "stream":
                offer = after_last_beat
            elif not isinstance(source, str):
                offer = max(after_last_beat, source[len(windows)])
            elif source != "free":
                raise ValueError("unknown source %r" % source)

        # pass choice in a free issue cycle
        f1_busy = any(w["passes_done"] == 0 for w in in_flight)
        if issuing is None and not f1_busy:
            drain_pending = ((bool(drains) and drains[0]["reads"] < BEATS)
                             or (port_a_free_from is not None and cycle < port_a_free_from))
            ready = [w for w in in_flight
                     if 1 <= w["passes_done"] <= 5
                     and cycle >= w["last_issue"] + latency + 1
                     and not drain_pending]
            others = [w for w in ready if w is not last_window]
            free_slots = [slot for slot, start in slot_free_from.items()
                          if start is not None and start <= cycle]
            can_start = not others and len(in_flight) < 2 and bool(free_slots)
            if (source == "free" and can_start and offer is None
                    and len(windows) < count and after_last_beat is not None
                    and cycle >= after_last_beat):
                offer = cycle
            offered = offer is not None and cycle >= offer + OFFER_DELAY
            chosen = None
            if others:
                chosen = others[0]
            elif can_start and offered:
                slot = min(free_slots)
                window = {"index": len(windows), "slot": slot, "offer": offer,
                          "passes_done": 0, "last_issue": None,
                          "first_beat": cycle, "beat_cycles": [cycle + o for o in offsets],
                          "beats": [], "f1_issues": [], "issues": {}, "reads": 0,
                          "drain_start": None, "tlast": None}
                slot_free_from[slot] = None
                windows.append(window)
                in_flight.append(window)
                input_window = window
                last_window = window
                offer = None
                after_last_beat = None
            elif ready:
                chosen = min(ready, key=lambda w: w["index"])
            if chosen is not None:
                pass_name = PASSES[chosen["passes_done"]]
                chosen["issues"][pass_name] = []
                issuing = (chosen, pass_name)
                last_window = chosen

        # input beats and F1 issue
        if input_window is not None:
            if cycle == input_window["beat_cycles"][len(input_window["beats"])]:
                input_window["beats"].append(cycle)
                input_window["f1_issues"].extend(f1_issue_cycles(cycle, lanes))
                if len(input_window["beats"]) == BEATS:
                    input_window = None
                    after_last_beat = cycle + 1
        for window in in_flight:
            if window["passes_done"] == 0 and cycle in window["f1_issues"]:
                issues.append((cycle, window["index"], "F1"))
                if cycle == window["f1_issues"][-1] and len(window["beats"]) == BEATS:
                    window["issues"]["F1"] = window["f1_issues"]
                    window["passes_done"] = 1
                    window["last_issue"] = cycle

        # F2 to I3 issue
        if issuing is not None:
            window, pass_name = issuing
            window["issues"][pass_name].append(cycle)
            issues.append((cycle, window["index"], pass_name))
            if len(window["issues"][pass_name]) == pass_issues:
                window["passes_done"] += 1
                window["last_issue"] = cycle
                issuing = None
                if pass_name == "I3":
                    in_flight.remove(window)
                    drains.append(window)

        # drain reads on port A
        if drains and drains[0]["last_issue"] < cycle:
            window = drains[0]
            if window["drain_start"] is None:
                window["drain_start"] = cycle
            drain_reads.append((cycle, window["index"], window["reads"]))
            window["reads"] += 1
            if window["reads"] == BEATS:
                window["tlast"] = cycle + FIFO_ROUND_TRIP
                tlast_cycles.append(window["tlast"])
                port_a_free_from = cycle + DRAIN_RELEASE
                slot_free_from[window["slot"]] = cycle + SLOT_RELEASE
                drains.popleft()
    else:
        raise RuntimeError("schedule did not finish in %d cycles" % limit)

    return {"windows": windows, "issues": issues, "drain_reads": drain_reads,
            "tlast_cycles": tlast_cycles}


def mean_window_cycles(count=36, skip=4, lanes=LANES, source="stream", late=0):
    """Mean cycles between output TLASTs over an even number of intervals.

    The windows run in pairs, so the intervals alternate between short and
    long and only an even number of them gives the window rate.
    """
    tlast_cycles = schedule_windows(count, lanes=lanes, source=source, late=late)["tlast_cycles"]
    intervals = count - 1 - skip
    intervals -= intervals % 2
    first = tlast_cycles[skip]
    last = tlast_cycles[skip + intervals]
    return (last - first) / intervals


def late_allowance(lanes=LANES, source="stream"):
    """Most late cycles a window at which the source still meets the budget.

    A source on the budget grid runs at the grid's rate, and the first of
    its windows catch up on their waits for longer than the mean's skip, so
    the mean of its TLASTs tells nothing here.
    """
    if source not in ("stream", "free"):
        raise ValueError("late allowance of source %r is not measured by the mean" % (source,))
    budget = LEVELS[lanes]["budget"]
    spacing = LEVELS[lanes]["beat_spacing"]
    late = 0
    while mean_window_cycles(lanes=lanes, source=source, late=late + spacing) <= budget:
        late += spacing
    return late


def window_figures(count=16, lanes=LANES):
    """Window rate, latencies and waits at the ports, in rising edges of clk.

    Each latency counts from the edge that takes the window's first beat,
    and a wait from the cycle in which the first beat is first offered.
    """
    lone = lone_window_cycles(lanes=lanes)
    stream = schedule_windows(count, lanes=lanes)
    budget = schedule_windows(count, lanes=lanes, source="budget")
    first = [w["first_beat"] for w in stream["windows"]]
    last = [w["beats"][-1] for w in stream["windows"]]
    return {
        "beat_spacing": LEVELS[lanes]["beat_spacing"],
        "sustained": mean_window_cycles(lanes=lanes),
        "budget": LEVELS[lanes]["budget"],
        "lone_first_output": lone["first_output"],
        "lone_tlast": lone["last_output"],
        "first_pair_apart": first[1] - first[0],
        "pair_apart": first[3] - first[2],
        "ready_low_after_pair": first[2] - last[1] - 1,
        "pair_to_pair": first[4] - first[2],
        "stream_first_latency": stream["windows"][0]["tlast"] - first[0],
        "stream_latency": max(w["tlast"] - w["first_beat"] for w in stream["windows"]),
        "budget_wait": max(w["first_beat"] - w["offer"] for w in budget["windows"]),
        "budget_latency": max(w["tlast"] - w["first_beat"] for w in budget["windows"]),
        "late_cycles": late_allowance(lanes, "free"),
        "late_cycles_offered": late_allowance(lanes, "stream"),
    }


# ----------------------------------------------------------------------
# Bank port use
# ----------------------------------------------------------------------


def issue_reads(pass_name, b, half, slot, lanes=LANES):
    """Lane, location, bank and word address of each point that an issue reads."""
    reads = []
    for lane in ISSUE_LANES[lanes][half]:
        location = lane_location(pass_name, b, lane)
        bank, address = bank_map(location, slot)
        reads.append((lane, location, bank, address))
    return reads


def drain_beat_reads(t, slot):
    """Bin, bank and word address of the four reads of drain beat t."""
    return [(k,) + bank_map(k, slot) for k in range(4 * t, 4 * t + 4)]


def port_accesses(run, latency=None, lanes=LANES):
    """Bank port accesses of a schedule.

    Each access is (cycle, port, bank, address, window, pass, location),
    with port "A" for working bank reads, "B" for working bank writes and
    "K" for kernel bank reads, whose address is the row. F1 reads no bank,
    because the premultiplier's products stand in for its reads.
    """
    latency = level_latency(lanes, latency)
    halves = issues_per_butterfly(lanes)
    kernel_read = LEVELS[lanes]["kernel_read"]
    accesses = []
    for window in run["windows"]:
        slot = window["slot"]
        for pass_name, cycles in window["issues"].items():
            for index, cycle in enumerate(cycles):
                b, half = divmod(index, halves)
                for lane, location, bank, address in issue_reads(pass_name, b, half, slot, lanes):
                    if pass_name != "F1":
                        accesses.append((cycle, "A", bank, address, window["index"],
                                         pass_name, location))
                    if pass_name != "I3" or lane < 4:
                        accesses.append((cycle + latency, "B", bank, address, window["index"],
                                         pass_name, location))
                if pass_name == "F3" and half == 0:
                    for bank in range(4):
                        accesses.append((cycle + kernel_read, "K", bank, b, window["index"],
                                         pass_name, None))
    for cycle, index, t in run["drain_reads"]:
        slot = run["windows"][index]["slot"]
        for k, bank, address in drain_beat_reads(t, slot):
            accesses.append((cycle, "A", bank, address, index, "drain", k))
    return sorted(accesses, key=lambda access: access[:4])


def port_collisions(accesses):
    """Bank ports that take more than one access in a cycle."""
    seen = {}
    for access in accesses:
        seen.setdefault(access[:3], []).append(access)
    return [group for group in seen.values() if len(group) > 1]


def write_back_errors(accesses, latency=None, lanes=LANES):
    """Locations of F2 to I3 whose write does not follow their read by L cycles."""
    latency = level_latency(lanes, latency)
    reads = {}
    writes = {}
    for cycle, port, _, _, window, pass_name, location in accesses:
        if pass_name in PORT_A_PASSES:
            table = reads if port == "A" else writes
            table.setdefault((window, pass_name, location), []).append(cycle)
    errors = []
    for key, read_cycles in reads.items():
        write_cycles = writes.get(key, [])
        if key[1] == "I3" and key[2] >= BINS and not write_cycles:
            continue
        if len(read_cycles) != 1 or write_cycles != [read_cycles[0] + latency]:
            errors.append((key, read_cycles, write_cycles))
    return errors
