import math
from collections import deque

from . import kf_ops

# REGISTER MAP
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
IDLE_TIMEOUT = 0x0010
DET_FLOOR = 0x0014
N_SIGMA = 0x0018
H_LIMIT_P = 0x001C
H_LIMIT_Z = 0x0020
MEAS_VAR = 0x0040
INIT_COV = 0x0080
COUNTER_BASE = 0x0100
GEOMETRY_BASE = 0x1000
GEOMETRY_WORDS = 256

COUNTERS = (
    "seeds_accepted", "seeds_dropped", "hits_stored", "hits_late", "hits_bin_full",
    "rois_emitted", "det_fail", "search_cut", "saturations", "variance_floor",
)
RESET_VALUES = {IDLE_TIMEOUT: 256, N_SIGMA: 0x3030, H_LIMIT_P: 0x07FF0001, H_LIMIT_Z: 0x07FF0001}
FIELD_MASKS = {CONTROL: 0x1, IDLE_TIMEOUT: 0xFFFF, DET_FLOOR: 0xFFFFFFFF, N_SIGMA: 0xFFFF,
               H_LIMIT_P: 0x07FF07FF, H_LIMIT_Z: 0x07FF07FF}
FIELD_MASKS.update({MEAS_VAR + 4 * layer: 0xFFFFFFFF for layer in range(4)})
FIELD_MASKS.update({INIT_COV + 4 * index: 0xFFFF for index in range(10)})

FREE, FILLING, CLOSED = 0, 1, 2
RECIP_SEED = tuple(math.floor(2 ** 29 / (2 ** 14 + 256 * index + 128) + 0.5) for index in range(64))


# WORD ARITHMETIC
def signed(value, width=16):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned16(value):
    return value & 0xFFFF


def saturate16(value):
    return max(-32768, min(32767, value))


def rounded_product(product, shift):
    if shift < 0:
        return product << -shift
    if shift == 0:
        return product
    if shift >= 32:
        return 0
    return (product + (1 << (shift - 1))) >> shift


def later(a, b):
    return 1 <= (a - b) % 64 <= 31


def older(a, b):
    return (a - b) % 64 >= 32


class Counters(dict):
    def __init__(self):
        super().__init__({name: 0 for name in COUNTERS})

    def count(self, name, amount=1):
        self[name] = min(65535, self[name] + amount)


# OPERATION
def execute(op, words, constants, exponent, counters):
    def source(name):
        if name == "ONE":
            return 1
        if name == "ZERO":
            return 0
        if name in constants:
            return constants[name]
        return words[name]

    a = source(op.a)
    b = source(op.b)
    if op.c == "DST":
        c = words[op.dst]
    elif op.c == "TWIN":
        c = words["C_" + op.dst[2:]]
    else:
        c = source(op.c)
    shift = op.shift - exponent if op.exponent else op.shift
    term = rounded_product(a * b, shift)
    total = c - term if op.negate else c + term
    if op.wrap:
        result = signed(total)
    else:
        result = saturate16(total)
        if result != total:
            counters.count("saturations")
    if op.floor and result < 1:
        result = 1
        counters.count("variance_floor")
    words[op.dst] = result
    return result


# INVERSION UNIT
def invert(s00, s01, s11, det_floor):
    det = s00 * s11 - s01 * s01
    if det <= det_floor or det <= 0:
        return 0, 0, True, det
    shift = 30 - (det.bit_length() - 1)
    mantissa = (det << shift) >> 16
    seed = RECIP_SEED[(mantissa >> 8) & 63]
    error = 2 ** 30 - mantissa * seed
    reciprocal = min((seed * error) >> 29, 32767)
    return reciprocal, shift, False, det


# ROI GENERATOR
def isqrt_word(word):
    return 0 if word < 0 else math.isqrt(word)


def window(words, limits, det_fail):
    if det_fail:
        half_p = limits["H_MAX_P"]
        half_z = limits["H_MAX_Z"]
    else:
        half_p = (limits["N_SIGMA_P"] * isqrt_word(words["S00"])) >> 6
        half_z = (limits["N_SIGMA_Z"] * isqrt_word(words["S11"])) >> 5
        half_p = min(max(half_p, limits["H_MIN_P"]), limits["H_MAX_P"])
        half_z = min(max(half_z, limits["H_MIN_Z"]), limits["H_MAX_Z"])
    centre_p = unsigned16(words["X_P"])
    return {
        "phi_lo": unsigned16(centre_p - half_p),
        "phi_hi": unsigned16(centre_p + half_p),
        "z_lo": saturate16(words["X_Z"] - half_z),
        "z_hi": saturate16(words["X_Z"] + half_z),
        "half_p": half_p,
        "half_z": half_z,
    }


def roi_word(layer, tag, bounds, row_scale, column_scale):
    def row(phi):
        return ((phi * row_scale) >> 22) & 0x3FF

    def column(z):
        return (((z + 32768) * column_scale) >> 22) & 0x3FF

    return ((layer << 46) | (tag << 40) | (row(bounds["phi_lo"]) << 30) | (row(bounds["phi_hi"]) << 20)
            | (column(bounds["z_lo"]) << 10) | column(bounds["z_hi"]))


def unpack_roi(word):
    return {
        "layer": (word >> 46) & 0x3,
        "tag": (word >> 40) & 0x3F,
        "row_first": (word >> 30) & 0x3FF,
        "row_last": (word >> 20) & 0x3FF,
        "column_first": (word >> 10) & 0x3FF,
        "column_last": word & 0x3FF,
    }


# HIT SELECTOR
def search_bins(bounds, centre_p):
    low = bounds["phi_lo"] >> 10
    high = bounds["phi_hi"] >> 10
    distance = (high - low) % 64
    if distance == 0:
        return [low], False
    if distance == 1:
        return [low, high], False
    centre = (centre_p >> 10) & 63
    if (centre_p >> 9) & 1:
        return [centre, (centre + 1) % 64], True
    return [(centre - 1) % 64, centre], True


def select_hit(bank, layer, bounds, words):
    centre_p = unsigned16(words["X_P"])
    bins, cut = search_bins(bounds, centre_p)
    best = None
    if bank is None:
        return None, cut
    span = (bounds["phi_hi"] - bounds["phi_lo"]) & 0xFFFF
    for azimuth_bin in bins:
        for payload in bank.hits[layer][azimuth_bin]:
            phi = payload >> 16
            z = signed(payload)
            if ((phi - bounds["phi_lo"]) & 0xFFFF) > span:
                continue
            if not bounds["z_lo"] <= z <= bounds["z_hi"]:
                continue
            residual_p = signed(phi - centre_p)
            residual_z = z - words["X_Z"]
            first = words["W00"] * residual_p + words["W01"] * residual_z
            second = words["W01"] * residual_p + words["W11"] * residual_z
            chi = (first >> 12) * residual_p + (second >> 12) * residual_z
            if best is None or chi < best[0]:
                best = (chi, residual_p, residual_z, payload)
    return best, cut


# SEED WORDS
def unpack_seed(word):
    cot = (word >> 31) & 0x3FFF
    return {
        "tag": (word >> 58) & 0x3F,
        "z0": signed(word >> 45, 13),
        "cot": signed(cot, 14),
        "azimuth": (word >> 15) & 0xFFFF,
        "curvature": signed(word, 15),
        "eta": ((cot >> 9) & 0x1F) ^ 0x10,
    }


def pack_seed(tag, z0, cot, azimuth, curvature):
    return (((tag & 0x3F) << 58) | ((z0 & 0x1FFF) << 45) | ((cot & 0x3FFF) << 31)
            | ((azimuth & 0xFFFF) << 15) | (curvature & 0x7FFF))


def pack_hit(layer, tag, azimuth, z):
    return ((layer & 0x3) << 38) | ((tag & 0x3F) << 32) | ((azimuth & 0xFFFF) << 16) | (z & 0xFFFF)


def geometry_address(layer, eta, word):
    return (layer << 6) | (eta << 1) | word


class Bank:
    def __init__(self):
        self.state = FREE
        self.tag = 0
        self.hits = [[[] for _ in range(64)] for _ in range(4)]

    def open(self, tag):
        self.state = FILLING
        self.tag = tag
        self.hits = [[[] for _ in range(64)] for _ in range(4)]


class Block:
    def __init__(self, mac_columns=6, keep_trace=True):
        self.mac_columns = mac_columns
        self.keep_trace = keep_trace
        self.geometry = [0] * GEOMETRY_WORDS
        self.ops = kf_ops.LAYER_STEP
        self.reset()

    # RESET AND REGISTERS
    def reset(self):
        self.registers = {address: 0 for address in FIELD_MASKS}
        self.registers.update(RESET_VALUES)
        self.counters = Counters()
        self.banks = [Bank(), Bank()]
        self.last_allocated = 1
        self.last_closed = None
        self.last_seed = None
        self.flush_pending = False
        self.hit_queue = deque()
        self.seed_queue = deque()
        self.trace = []

    def write_reg(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if GEOMETRY_BASE <= address < GEOMETRY_BASE + 4 * GEOMETRY_WORDS:
            self.geometry[(address - GEOMETRY_BASE) >> 2] = data
            return
        if address == CONTROL:
            self.registers[CONTROL] = data & 0x1
            if data & 0x4:
                self.counters = Counters()
            if data & 0x2:
                self.flush_pending = True
            self.settle()
            return
        if address in FIELD_MASKS:
            self.registers[address] = data & FIELD_MASKS[address]

    def read_reg(self, address):
        address &= 0xFFFC
        if address == ID:
            return 0x4B460100 | self.mac_columns
        if address == STATUS:
            held = 1 if self.seed_queue else 0
            return (held | (int(self.flush_pending) << 1) | (self.banks[0].state << 16)
                    | (self.banks[1].state << 18))
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTERS):
            return self.counters[COUNTERS[(address - COUNTER_BASE) >> 2]]
        if GEOMETRY_BASE <= address < GEOMETRY_BASE + 4 * GEOMETRY_WORDS:
            return self.geometry[(address - GEOMETRY_BASE) >> 2]
        return self.registers.get(address, 0)

    @property
    def enabled(self):
        return bool(self.registers[CONTROL] & 1)

    def constants(self, layer):
        meas = self.registers[MEAS_VAR + 4 * layer]
        return {"MEAS_P": signed(meas), "MEAS_Z": signed(meas >> 16)}

    def limits(self):
        sigma = self.registers[N_SIGMA]
        limit_p = self.registers[H_LIMIT_P]
        limit_z = self.registers[H_LIMIT_Z]
        return {
            "N_SIGMA_P": sigma & 0xFF, "N_SIGMA_Z": (sigma >> 8) & 0xFF,
            "H_MIN_P": limit_p & 0x7FF, "H_MAX_P": (limit_p >> 16) & 0x7FF,
            "H_MIN_Z": limit_z & 0x7FF, "H_MAX_Z": (limit_z >> 16) & 0x7FF,
        }

    def det_floor(self):
        return signed(self.registers[DET_FLOOR], 32)

    # EVENTS
    def run(self, events):
        produced = []
        self.output = produced
        for event in events:
            kind = event[0]
            if kind == "hit":
                self.hit_queue.append(event[1])
            elif kind == "seed":
                self.seed_queue.append(event[1])
            elif kind == "idle":
                self.settle()
                self.timeout()
            else:
                raise ValueError(f"unknown event {kind}")
            self.settle()
        self.output = None
        return produced, dict(self.counters)

    def settle(self):
        if self.flush_pending and not self.seed_queue:
            self.flush()
        progress = True
        while progress and self.enabled:
            progress = False
            if self.flush_pending and not self.seed_queue:
                self.flush()
                progress = True
            if self.hit_queue:
                progress |= self.take_hit()
            if self.seed_queue:
                progress |= self.take_seed()
            progress |= self.release_banks()

    def flush(self):
        self.banks = [Bank(), Bank()]
        self.last_allocated = 1
        self.last_closed = None
        self.last_seed = None
        self.flush_pending = False

    def filling_bank(self):
        for bank in self.banks:
            if bank.state == FILLING:
                return bank
        return None

    def timeout(self):
        if not self.enabled or self.hit_queue:
            return
        filling = self.filling_bank()
        head = unpack_seed(self.seed_queue[0]) if self.seed_queue else None
        waiting = head is not None and self.verdict(head["tag"]) == "wait"
        if filling is None and not waiting:
            return
        if filling is not None:
            filling.state = CLOSED
            self.last_closed = filling.tag
        if waiting and not any(bank.state != FREE and bank.tag == head["tag"] for bank in self.banks):
            self.last_closed = head["tag"]
        self.settle()

    def take_hit(self):
        word = self.hit_queue[0]
        layer = (word >> 38) & 0x3
        tag = (word >> 32) & 0x3F
        payload = word & 0xFFFFFFFF
        azimuth_bin = payload >> 26
        filling = self.filling_bank()
        if filling is not None and filling.tag == tag:
            self.store(filling, layer, azimuth_bin, payload)
            self.hit_queue.popleft()
            return True
        if self.last_closed is not None and not later(tag, self.last_closed):
            self.counters.count("hits_late")
            self.hit_queue.popleft()
            return True
        changed = filling is not None or self.last_closed != (tag - 1) % 64
        if filling is not None:
            filling.state = CLOSED
        self.last_closed = (tag - 1) % 64
        free = [index for index, bank in enumerate(self.banks) if bank.state == FREE]
        if not free:
            return changed
        choice = 1 - self.last_allocated if (1 - self.last_allocated) in free else self.last_allocated
        self.banks[choice].open(tag)
        self.last_allocated = choice
        self.store(self.banks[choice], layer, azimuth_bin, payload)
        self.hit_queue.popleft()
        return True

    def store(self, bank, layer, azimuth_bin, payload):
        slots = bank.hits[layer][azimuth_bin]
        if len(slots) >= 8:
            self.counters.count("hits_bin_full")
            return
        slots.append(payload)
        self.counters.count("hits_stored")

    def verdict(self, tag):
        if self.last_seed is not None and older(tag, self.last_seed):
            return "drop"
        for bank in self.banks:
            if bank.state == CLOSED and bank.tag == tag:
                return bank
        if self.last_closed is not None and not later(tag, self.last_closed):
            return None
        return "wait"

    def take_seed(self):
        word = self.seed_queue[0]
        seed = unpack_seed(word)
        verdict = self.verdict(seed["tag"])
        if verdict == "wait":
            return False
        self.seed_queue.popleft()
        if verdict == "drop":
            self.counters.count("seeds_dropped")
            return True
        self.last_seed = seed["tag"]
        self.counters.count("seeds_accepted")
        rois = self.track(seed, verdict)
        self.output.extend(rois)
        return True

    def release_banks(self):
        if not self.seed_queue:
            return False
        head_tag = unpack_seed(self.seed_queue[0])["tag"]
        stage = {unpack_seed(word)["tag"] for word in list(self.seed_queue)[:3]}
        released = False
        for bank in self.banks:
            if bank.state == CLOSED and bank.tag not in stage and later(head_tag, bank.tag):
                bank.state = FREE
                released = True
        return released

    # LAYER STEPS
    def fetch0(self, words, layer, eta):
        data = self.geometry[geometry_address(layer, eta, 0)]
        words["G_RAD"] = signed(data >> 16)
        words["G_QK"] = (data >> 8) & 0xFF
        words["G_QT"] = data & 0xFF

    def fetch1(self, words, layer, eta):
        data = self.geometry[geometry_address(layer, eta, 1)]
        words["G_ROW"] = (data >> 16) & 0xFFFF
        words["G_COL"] = data & 0xFFFF

    def initial_words(self, seed):
        words = {name: 0 for name in kf_ops.WORDS}
        words["X_P"] = signed(seed["azimuth"])
        words["X_Z"] = seed["z0"]
        words["X_K"] = seed["curvature"]
        words["X_T"] = seed["cot"] << 2
        for index, pair in enumerate(kf_ops.COVARIANCE):
            words["C_" + pair] = signed(self.registers[INIT_COV + 4 * index])
        return words

    def track(self, seed, bank):
        ops = self.ops
        phases = {}
        for op in ops:
            phases.setdefault(op.phase, []).append(op)
        words = self.initial_words(seed)
        eta = seed["eta"]
        limits = self.limits()
        rois = []
        self.fetch0(words, 3, eta)
        for op in phases["radius"]:
            execute(op, words, {}, 0, self.counters)
        for layer in (3, 2, 1, 0):
            constants = self.constants(layer)
            for phase in ("predict1", "predict2", "innovation"):
                for op in phases[phase]:
                    execute(op, words, constants, 0, self.counters)
            reciprocal, exponent, det_fail, det = invert(words["S00"], words["C_PZ"], words["S11"],
                                                         self.det_floor())
            words["INVY"] = reciprocal
            self.fetch0(words, (layer - 1) % 4, eta)
            for op in phases["inverse"]:
                execute(op, words, constants, exponent, self.counters)
            self.fetch1(words, layer, eta)
            record = {"seed": seed, "layer": layer, "det": det, "exponent": exponent,
                      "det_fail": det_fail, "found": False,
                      "candidates": bank.hits[layer] if bank is not None else None}
            if det_fail:
                self.counters.count("det_fail")
                bounds = window(words, limits, True)
            else:
                for phase in ("gain", "covariance"):
                    for op in phases[phase]:
                        execute(op, words, constants, exponent, self.counters)
                bounds = window(words, limits, False)
            roi = roi_word(layer, seed["tag"], bounds, words["G_ROW"], words["G_COL"])
            rois.append(roi)
            self.counters.count("rois_emitted")
            record.update(roi=roi, bounds=bounds, predicted={name: words[name] for name in kf_ops.WORDS})
            if not det_fail:
                best, cut = select_hit(bank, layer, bounds, words)
                if cut:
                    self.counters.count("search_cut")
                if best is not None:
                    words["R_P"] = best[1]
                    words["R_Z"] = best[2]
                    for op in phases["state"]:
                        execute(op, words, constants, exponent, self.counters)
                    for pair in kf_ops.COVARIANCE:
                        words["C_" + pair], words["N_" + pair] = words["N_" + pair], words["C_" + pair]
                    record.update(found=True, residual=(best[1], best[2]), chi=best[0], hit=best[3])
            record["updated"] = {name: words[name] for name in kf_ops.WORDS}
            if self.keep_trace:
                self.trace.append(record)
            for op in phases["radius"]:
                execute(op, words, {}, 0, self.counters)
        return rois
