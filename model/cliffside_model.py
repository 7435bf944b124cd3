from collections import Counter

A1 = 9
A2 = 266
A3 = 515
UPDATE_AGES = (A1, A2, A3)
WINDOW = 2048
AGE_LIMIT = 1920
ROW_CAPACITY = 11
LAG_RANGE = 32
KERNEL_WORDS = 256
CURVE_WORDS = 16
CONFIG_WORDS = KERNEL_WORDS + CURVE_WORDS + 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def encode_shot(x, y, w, h, time, base, eos=0, ignored=0):
    word = x & 0xFFFF
    word |= (y & 0xFFFF) << 16
    word |= (w & 0xFF) << 32
    word |= (h & 0xFF) << 40
    word |= (time & 0xFFFFFFFF) << 48
    word |= (base & 0xFFF) << 80
    word |= (eos & 1) << 92
    word |= (ignored & ((1 << 35) - 1)) << 93
    return word


class Entry:
    """One slot's contents: the stored geometry and dose words, plus what the model tracks about the entry."""

    def __init__(self, number, shot=None):
        self.number = number
        self.is_shot = shot is not None
        self.listed = False
        if shot is None:
            return
        self.index = shot["index"]
        self.x = shot["x"]
        self.y = shot["y"]
        self.w = shot["w"]
        self.h = shot["h"]
        self.time = shot["time"] & 0xFFFF
        self.base = shot["base"]
        self.dose = shot["base"]
        self.eos = shot["eos"]
        self.run_start = shot["run_start"]
        self.updates = []

    @property
    def terms(self):
        return [update["terms"] for update in self.updates]


def decode_shot(word):
    return {
        "x": word & 0xFFFF,
        "y": (word >> 16) & 0xFFFF,
        "w": (word >> 32) & 0xFF,
        "h": (word >> 40) & 0xFF,
        "time": (word >> 48) & 0xFFFFFFFF,
        "base": (word >> 80) & 0xFFF,
        "eos": (word >> 92) & 1,
    }


def bin_row(bx, by):
    return (bx & 1, ((by & 0xF) << 4) | ((bx >> 1) & 0xF))


def position_row(x, y):
    return bin_row(x >> 8, y >> 8)


def search_rows(x, y):
    bx = x >> 8
    by = y >> 8
    side_x = (bx + 1) % 256 if x & 0x80 else (bx - 1) % 256
    side_y = (by + 1) % 256 if y & 0x80 else (by - 1) % 256
    return [bin_row(bx, by), bin_row(side_x, by), bin_row(bx, side_y), bin_row(side_x, side_y)]


def kernel_coefficient(kernel, target, neighbor, events=None):
    """Return c = floor(area x K / 65536) of one term, 0 outside the kernel's range."""
    events = events if events is not None else Counter()

    # plain differences of the unsigned positions, so shots across the wrap of a coordinate never interact
    dx = target.x - neighbor.x
    dy = target.y - neighbor.y
    if abs(dx) >= 128 or abs(dy) >= 128:
        events["zero_offset"] += 1
        return 0
    d2 = dx * dx + dy * dy
    lag = (target.time - neighbor.time) % 65536
    if d2 >= 16384:
        events["zero_distance"] += 1
        return 0
    if lag >= LAG_RANGE:
        events["zero_lag"] += 1
        return 0
    address = (((lag >> 1) & 0xF) << 4) | ((d2 >> 10) & 0xF)
    fraction = (d2 >> 2) & 0xFF
    value = kernel[address] & 0xFFFF
    slope = signed16(kernel[address] >> 16)
    interpolated = value + (slope * fraction) // 256
    if interpolated < 0:
        events["k_clamp_low"] += 1
    if interpolated > 65535:
        events["k_clamp_high"] += 1
    k = clamp(interpolated, 0, 65535)
    area = neighbor.w * neighbor.h
    return (area * k) >> 16


def dose_update(total, base, old, curve, tolerance, events=None):
    """Return (new dose, temperature, converged) of one update from its exact sum of terms."""
    events = events if events is not None else Counter()
    tq = min(total >> 16, 4095)
    if tq == 4095:
        events["tq_at_limit"] += 1
    segment = tq >> 8
    cfraction = tq & 0xFF
    value = curve[segment] & 0xFFFF
    slope = signed16(curve[segment] >> 16)
    interpolated = value + (slope * cfraction) // 256
    if interpolated < 0:
        events["s_clamp_low"] += 1
    if interpolated > 65535:
        events["s_clamp_high"] += 1
    sensitivity = clamp(interpolated, 0, 65535)
    product = (base * sensitivity) >> 15
    if product > 4095:
        events["dose_saturated"] += 1
    new = min(product, 4095)
    converged = abs(new - old) <= tolerance
    return new, tq >> 4, converged


def output_word(entry, temperature, converged):
    word = entry.x
    word |= entry.y << 16
    word |= entry.w << 32
    word |= entry.h << 40
    word |= entry.time << 48
    word |= entry.dose << 64
    word |= entry.base << 76
    word |= temperature << 88
    word |= entry.eos << 96
    word |= int(converged) << 97
    return word


class Engine:
    """The engine behind the shot ports, one entry at a time, from a core reset."""

    def __init__(self):
        self.kernel = [0] * KERNEL_WORDS
        self.core_reset()

    def core_reset(self):
        # the kernel tables are memories and keep their contents
        self.curve = [0] * CURVE_WORDS
        self.tolerance = 0
        self.slots = [None] * WINDOW
        self.rows = {}
        self.next_entry = 0
        self.run_start = 0
        self.previous_time = None
        self.previous_eos = False
        self.stripe_open = False
        self.bin_overflow = False
        self.shots_in = 0
        self.shots_out = 0
        self.terms = 0
        self.unconverged = False
        self.unconverged_words = 0
        self.shots = []
        self.outputs = []
        self.events = Counter()

    def load_config(self, words):
        assert len(words) == CONFIG_WORDS
        self.kernel = [word & 0xFFFFFFFF for word in words[:KERNEL_WORDS]]
        self.curve = [word & 0xFFFFFFFF for word in words[KERNEL_WORDS:KERNEL_WORDS + CURVE_WORDS]]
        self.tolerance = words[-1] & 0xFFF

    def status(self):
        return {
            "bin_overflow": int(self.bin_overflow),
            "stripe_open": int(self.stripe_open),
            "in_flight": self.shots_in - self.shots_out,
            "shots_in": self.shots_in % (1 << 32),
            "shots_out": self.shots_out % (1 << 32),
            "terms": self.terms % (1 << 32),
            "unconverged": int(self.unconverged),
            "unconverged_words": self.unconverged_words % (1 << 32),
        }

    def clear_status(self, value):
        # a STATUS write, one to clear
        if value & 0x2:
            self.bin_overflow = False
        if value & 0x10:
            self.unconverged = False

    def feed(self, word):
        shot = decode_shot(word)
        shot["index"] = self.shots_in

        # run start and bubbles before the shot
        if self.previous_time is None or self.previous_eos:
            self.run_start = self.next_entry
        elif (shot["time"] - self.previous_time) % (1 << 32) >= LAG_RANGE:
            self.enter_bubbles(A3)
            self.run_start = self.next_entry
        shot["run_start"] = self.run_start
        self.previous_time = shot["time"]
        self.previous_eos = bool(shot["eos"])

        entry = Entry(self.next_entry, shot)
        self.shots.append(entry)
        self.shots_in += 1
        self.stripe_open = not shot["eos"]
        self.epoch(entry)

        # drain after the end of a stripe
        if shot["eos"]:
            self.enter_bubbles(A3)

    def enter_bubbles(self, count):
        for _ in range(count):
            self.epoch(Entry(self.next_entry))

    def epoch(self, entry):
        number = entry.number
        self.ingest(entry)

        results = []
        for stage, age in enumerate(UPDATE_AGES):
            target = self.target(number - age)
            if target is not None:
                results.append((stage, target) + self.update(target, number))

        # commit after all three updates of the epoch
        for stage, target, new, temperature, converged in results:
            target.dose = new
            if stage == len(UPDATE_AGES) - 1:
                self.outputs.append(output_word(target, temperature, converged))
                self.shots_out += 1
                if not converged:
                    self.unconverged = True
                    self.unconverged_words += 1
        self.next_entry += 1

    def target(self, number):
        if number < 0:
            return None
        entry = self.slots[number % WINDOW]
        if entry is None or not entry.is_shot or entry.number != number:
            return None
        return entry

    def ingest(self, entry):
        number = entry.number
        slot = number % WINDOW

        # removal of the previous occupant
        previous = self.slots[slot]
        if number >= WINDOW and previous is not None and previous.is_shot and previous.listed:
            row = self.rows.get(position_row(previous.x, previous.y), [])
            if slot in row:
                row.remove(slot)
                self.events["removed"] += 1
            else:
                self.events["removal_absent"] += 1
        self.slots[slot] = entry
        if not entry.is_shot:
            return

        # purge of entries older than the run start
        key = position_row(entry.x, entry.y)
        row = self.rows.setdefault(key, [])
        kept = [s for s in row if self.entry_number(number, s) >= self.run_start]
        self.events["purged"] += len(row) - len(kept)
        row[:] = kept

        # insert
        if len(row) < ROW_CAPACITY:
            row.append(slot)
            entry.listed = True
        else:
            self.bin_overflow = True
            self.events["overflow"] += 1

    @staticmethod
    def entry_number(epoch, slot):
        return epoch - ((epoch - slot) % WINDOW)

    def neighbors(self, target, epoch):
        found = []
        for key in search_rows(target.x, target.y):
            for slot in self.rows.get(key, []):
                number = self.entry_number(epoch, slot)
                neighbor = self.slots[slot]
                assert neighbor.number == number and neighbor.listed, "a row lists a slot that was reused"
                if number < target.number and number >= target.run_start and epoch - number < AGE_LIMIT:
                    found.append(neighbor)
        return found

    def update(self, target, epoch):
        neighbors = self.neighbors(target, epoch)
        total = 0
        for neighbor in neighbors:
            total += neighbor.dose * kernel_coefficient(self.kernel, target, neighbor, self.events)
        new, temperature, converged = dose_update(total, target.base, target.dose, self.curve,
                                                  self.tolerance, self.events)
        target.updates.append({"epoch": epoch, "terms": len(neighbors), "total": total, "new": new})
        self.terms += len(neighbors)
        return new, temperature, converged


def run_case(config, shots, engine=None):
    """Feed a list of 128-bit shot words from a core reset (or into a given engine) and return it."""
    if engine is None:
        engine = Engine()
    engine.load_config(config)
    for word in shots:
        engine.feed(word)
    return engine
