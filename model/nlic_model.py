"""Bit-exact reference model of the NLIC block, frame by frame."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tables

CARRIERS = 4
WINDOW = 8
POSITIONS = 2048
ADDRESS_CONTROL = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_STEP = 0x010
ADDRESS_DELAY = 0x014
ADDRESS_TIMEOUT = 0x018
ADDRESS_LOOP = 0x01C
ADDRESS_MBIST_CONTROL = 0x028
ADDRESS_CARRIER = 0x040
ADDRESS_COEF = 0x100
NO_RESUME = 0xFFFFFFFF
ZERO_BASIS = ((0, 0), (0, 0), (0, 0))

# Frame stage of each step, counted from the frame that shapes the sample
STAGE_MIX = 3
STAGE_DETECT = 4
STAGE_BASIS = 5
STAGE_KERNEL = 6
STAGE_UPDATE = 7


# Number formats

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def usat(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Arithmetic steps, one function each so that the checks can call them

def shaping_tap(dt, rate):
    tidx = (dt * rate + (1 << 16)) >> 17
    if abs(tidx) > tables.SHAPE_HALF - 1:
        return 0
    return tables.H[abs(tidx)]


def sine(p):
    quadrant = (p >> 8) & 3
    low = p & 0xFF
    if quadrant == 0:
        return tables.S[low]
    if quadrant == 1:
        return tables.S[255 - low]
    if quadrant == 2:
        return -tables.S[low]
    return -tables.S[255 - low]


def cosine(p):
    return sine((p + 256) & 0x3FF)


def mixer(b_i, b_q, amp, theta):
    a_i = sat((b_i * amp) >> 11, 14)
    a_q = sat((b_q * amp) >> 11, 14)
    p = (theta >> 22) & 0x3FF
    cos_p = cosine(p)
    sin_p = sine(p)
    s_i = sat((a_i * cos_p - a_q * sin_p) >> 11, 16)
    s_q = sat((a_i * sin_p + a_q * cos_p) >> 11, 16)
    return s_i, s_q


def basis(x_i, x_q):
    m2 = usat((x_i * x_i + x_q * x_q) >> 15, 16)
    m4 = usat((m2 * m2) >> 15, 16)
    phi3 = (sat((x_i * m2) >> 15, 16), sat((x_q * m2) >> 15, 16))
    phi5 = (sat((x_i * m4) >> 15, 16), sat((x_q * m4) >> 15, 16))
    return ((x_i, x_q), phi3, phi5)


def kernel_term(a, p):
    return ((a[0] * p[0] - a[1] * p[1]) >> 15, (a[0] * p[1] + a[1] * p[0]) >> 15)


def update_product(e, p):
    return (e[0] * p[0] + e[1] * p[1], e[1] * p[0] - e[0] * p[1])


def update_step(e, p, mu, boost=0):
    shift = 15 + mu - boost
    u_re, u_im = update_product(e, p)
    if shift == 0:
        return (u_re, u_im)
    half = 1 << (shift - 1)
    return ((u_re + half) >> shift, (u_im + half) >> shift)


def coefficient_add(a, u, shift):
    """The taps' add of one part: the step u >>> s clamped to 19 bits, plus the rounding bit as the
    carry. Returns the new coefficient and whether the add saturated."""
    v = (2 * u) >> shift
    total = a + sat(v >> 1, 19) + (v & 1)
    return sat(total, 18), not -(1 << 17) <= total < (1 << 17)


def phase_detector(d, s):
    return d[1] * s[0] - d[0] * s[1]


def unwrap(previous, period, phase):
    predicted = (previous + period) % (1 << 17)
    return (predicted + wrap((phase & 0x7FF) - (predicted & 0x7FF), 11)) % (1 << 17)


# Registers

# Release 1.0 has no step boosts, and ignores STEP bits 19 to 12
RELEASES = ("1.0", "1.1")


class Registers:
    def __init__(self, memory_taps, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.memory_taps = memory_taps
        self.release = release
        self.enable = 0
        self.track = 0
        self.adapt = 0
        self.mu = [8, 10, 12]
        self.boost = [0, 0, 0]
        self.delay = 600
        self.timeout = 0
        self.kp = 0x10
        self.ki = 0x18
        self.freq = [0] * CARRIERS
        self.rate = [0] * CARRIERS
        self.period = [0] * CARRIERS
        self.amp = [0x800] * CARRIERS
        self.modulation = [0] * CARRIERS
        self.coef = [[[0, 0] for _ in range(3)] for _ in range(memory_taps)]
        self.coef[0][0][0] = 32768
        self.saturated = False

    def control(self):
        return self.enable | self.track << 4 | self.adapt << 8

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == ADDRESS_STATUS:
            if data >> 15 & 1:
                self.saturated = False
        elif address == ADDRESS_CONTROL:
            self.enable = data & 0xF
            self.track = (data >> 4) & 0xF
            self.adapt = (data >> 8) & 1
        elif address == ADDRESS_STEP:
            self.mu = [data & 0xF, (data >> 4) & 0xF, (data >> 8) & 0xF]
            if self.release != "1.0":
                self.boost = [0, (data >> 12) & 0xF, (data >> 16) & 0xF]
        elif address == ADDRESS_DELAY:
            self.delay = min(max(data & 0x3FF, 16), 1000)
        elif address == ADDRESS_TIMEOUT:
            self.timeout = data & 0xFFFF
        elif address == ADDRESS_LOOP:
            self.kp = data & 0x1F
            self.ki = (data >> 8) & 0x1F
        elif ADDRESS_CARRIER <= address < ADDRESS_CARRIER + 16 * CARRIERS:
            carrier = (address - ADDRESS_CARRIER) >> 4
            field = address & 0xC
            if field == 0x0:
                self.freq[carrier] = data
            elif field == 0x4:
                self.rate[carrier] = data & 0xFFFF
            elif field == 0x8:
                self.period[carrier] = data & 0x3FFF
            else:
                self.amp[carrier] = data & 0xFFF
                self.modulation[carrier] = (data >> 12) & 3
        elif ADDRESS_COEF <= address < ADDRESS_COEF + 32 * self.memory_taps:
            offset = address - ADDRESS_COEF
            tap = offset >> 5
            order = (offset >> 3) & 3
            if order < 3:
                self.coef[tap][order][(offset >> 2) & 1] = signed(data, 18)


# Carrier history and window

class Carrier:
    """One regenerator: the decisions it will read, its unwrap state and its window."""

    def __init__(self, decisions, start):
        self.decisions = decisions
        self.next = start
        self.previous = None
        self.window = [None] * WINDOW

    def load(self, registers, index):
        if self.next >= len(self.decisions):
            raise RuntimeError(f"carrier {index} ran out of decisions at entry {self.next}")
        symbol, phase = self.decisions[self.next]
        self.next += 1
        if self.previous is None:
            position = phase & 0x1FFFF
        else:
            position = unwrap(self.previous, registers.period[index], phase)
        self.previous = position
        return (position, symbol)

    def place(self, registers, index, q):
        while self.window[4] is None or wrap(self.window[4][0] - 64 * q, 17) <= 0:
            self.window = self.window[1:] + [self.load(registers, index)]

    def shape(self, registers, index, q):
        self.place(registers, index, q)
        sum_i = 0
        sum_q = 0
        for slot in self.window:
            if slot is None:
                continue
            h = shaping_tap(wrap(64 * q - slot[0], 17), registers.rate[index])

            # MOD maps every symbol of the window in each frame that shapes it, as the taps do
            point = tables.point(registers.modulation[index], slot[1])
            sum_i += h * point[0]
            sum_q += h * point[1]
        return sat(sum_i >> 9, 14), sat(sum_q >> 9, 14)


# Block

class Trace:
    def __init__(self, path):
        self.handle = open(path, "w")
        self.rows = {}

    def record(self, segment, n, **fields):
        self.rows.setdefault((segment, n), {}).update(fields)

    def flush(self, segment, n):
        row = self.rows.pop((segment, n), None)
        if row is None:
            return
        parts = [f"seg={segment} n={n}"]
        for key in ("b", "s", "theta", "eps"):
            if key in row:
                parts.append(key + "=" + " ".join(",".join(str(v) for v in item) if isinstance(item, tuple)
                                                  else str(item) for item in row[key]))
        for key in ("x", "phi1", "phi3", "phi5", "d", "y", "e", "clean"):
            if key in row:
                parts.append(f"{key}={row[key][0]},{row[key][1]}")
        if "a" in row:
            parts.append("a=" + " ".join(f"{re},{im}" for tap in row["a"] for re, im in tap))
        self.handle.write(" ".join(parts) + "\n")

    def close(self):
        self.handle.close()


class Block:
    def __init__(self, memory_taps=2, trace_path=None, release="1.1"):
        self.memory_taps = memory_taps
        self.registers = Registers(memory_taps, release)
        self.trace = Trace(trace_path) if trace_path else None
        self.observer = None
        self.updates = []

        # Samples whose update saturated a coefficient, and SAT after each sample's update slot
        self.saturations = []
        self.status = []

    def run(self, comp, decisions, config, events, resume):
        """Play a case as the testbench does and return the cleaned samples in order."""
        for address, data in config:
            self.registers.write(address, data)

        # Events of one sample keep their order, so a write just before a restart belongs to the
        # segment that the restart ends
        events = sorted(events, key=lambda event: event[0])
        restarts = []
        changes = []
        control = self.registers.control()
        for order, event in enumerate(events):
            address = event[1] & 0xFFC
            if address == ADDRESS_CONTROL:
                control = event[2] & 0x1FF
            if address == ADDRESS_DELAY:
                restarts.append((order, event))
            elif address == ADDRESS_MBIST_CONTROL:
                # A memory test starts only while CONTROL is 0, and a refused start changes nothing
                if event[2] & 1 and control == 0:
                    restarts.append((order, event))
            else:
                changes.append((order, event))
        output = []
        starts = [0] * CARRIERS
        begin = 0
        after = -1
        for segment in range(len(restarts) + 1):
            if segment < len(restarts):
                cut, (end, address, data, block) = restarts[segment]
            else:
                cut, end = len(events), len(comp)
            pending = [event for order, event in changes if after < order < cut]
            marker = next((i for i in range(begin, end) if comp[i][0]), None)
            early = [event for event in pending if event[0] <= (end if marker is None else marker)]
            for event in early:
                starts = self.enable_change(event, starts, resume)
            if marker is not None:
                inside = [event for event in pending if marker < event[0] < end]
                output += self.segment(segment, comp[marker:end], decisions, starts, inside, marker, resume)
                for event in pending:
                    if event[0] >= end:
                        starts = self.enable_change(event, starts, resume)
            if segment < len(restarts):
                if address & 0xFFC == ADDRESS_DELAY:
                    self.registers.write(address, data)
                for c in range(CARRIERS):
                    if self.registers.enable >> c & 1:
                        if block == NO_RESUME or resume[block][c] == NO_RESUME:
                            raise ValueError(f"carrier {c} has no resume index at the restart at sample {end}")
                        starts[c] = resume[block][c]
            begin = end
            after = cut
        if self.trace:
            self.trace.close()
        return output

    def enable_change(self, event, starts, resume):
        _, address, data, block = event
        before = self.registers.enable
        self.registers.write(address, data)
        starts = list(starts)
        for c in range(CARRIERS):
            if self.registers.enable >> c & 1 and not before >> c & 1:
                if block == NO_RESUME or resume[block][c] == NO_RESUME:
                    raise ValueError(f"carrier {c} enabled at sample {event[0]} without a resume index")
                starts[c] = resume[block][c]
        return starts

    def segment(self, segment, comp, decisions, starts, changes, marker, resume):
        registers = self.registers
        taps = self.memory_taps
        delay = registers.delay

        # Carrier loss depends on timing, so we model only TIMEOUT = 0, where no carrier is ever lost
        if registers.timeout:
            raise ValueError("the model covers TIMEOUT = 0 only")
        frames = len(comp)
        carriers = [Carrier(decisions[c], starts[c]) if registers.enable >> c & 1 else None
                    for c in range(CARRIERS)]
        theta = [0] * CARRIERS
        integral = [0] * CARRIERS
        eps = {}
        shaped = {}
        mixed = {}
        composite = {}
        phi = {}
        error = {}
        output = []
        change_index = 0
        earlier_settings = None

        for j in range(frames):

            # Register writes that land before this frame
            while change_index < len(changes) and changes[change_index][0] - marker <= j:
                _, address, data, block = changes[change_index]
                before = registers.enable
                registers.write(address, data)
                for c in range(CARRIERS):
                    if before >> c & 1 and not registers.enable >> c & 1:
                        carriers[c] = None
                    elif registers.enable >> c & 1 and not before >> c & 1:
                        if block == NO_RESUME or resume[block][c] == NO_RESUME:
                            raise ValueError(f"carrier {c} enabled at sample {changes[change_index][0]} "
                                             "without a resume index")
                        carriers[c] = Carrier(decisions[c], resume[block][c])
                change_index += 1

            # F0 and F1: window, shaping
            n = j - delay
            q = n % POSITIONS
            row = []
            for c in range(CARRIERS):
                if carriers[c] is None:
                    row.append(None)
                else:
                    row.append(carriers[c].shape(registers, c, q))
            shaped[n] = row

            # F2 and F3: amplitude, rotation, x, NCO advance
            # The block takes AMP in F2 of the sample it scales and FREQ, KP and KI in F1 of the sample
            # whose phase they advance, which are both the frame before this one.
            settings = earlier_settings
            earlier_settings = (list(registers.amp), list(registers.freq), registers.kp, registers.ki)
            n = j - delay - STAGE_MIX
            if j >= STAGE_MIX:
                amp, freq, kp, ki = settings
                contributions = shaped.pop(n)
                s_row = []
                sum_i = 0
                sum_q = 0
                for c in range(CARRIERS):
                    if contributions[c] is None:
                        s_row.append(None)
                    else:
                        s = mixer(contributions[c][0], contributions[c][1], amp[c], theta[c])
                        s_row.append(s)
                        sum_i += s[0]
                        sum_q += s[1]
                x = (sat(sum_i, 16), sat(sum_q, 16))
                mixed[n] = (s_row, x)
                if self.trace:
                    self.trace.record(segment, n, b=[v if v is not None else (0, 0) for v in contributions],
                                      s=[v if v is not None else (0, 0) for v in s_row],
                                      theta=list(theta), x=x)
                for c in range(CARRIERS):
                    detector = eps.get((c, n - 3), 0)
                    integral[c] = (integral[c] + (detector >> ki)) % (1 << 32)
                    theta[c] = (theta[c] + freq[c] + integral[c] + (detector >> kp)) % (1 << 32)

            # F4: phase detectors
            n = j - delay - STAGE_DETECT
            if j >= STAGE_DETECT:
                s_row, x = mixed[n]
                detectors = [0] * CARRIERS
                if n >= 0:
                    d = comp[n][1:]
                    composite[n] = d
                    for c in range(CARRIERS):
                        if s_row[c] is not None and registers.track >> c & 1:
                            detectors[c] = phase_detector(d, s_row[c])
                            eps[(c, n)] = detectors[c]
                    for c in range(CARRIERS):
                        eps.pop((c, n - 2), None)
                if self.trace:
                    self.trace.record(segment, n, eps=detectors)

            # F5: basis and its history
            n = j - delay - STAGE_BASIS
            if j >= STAGE_BASIS:
                s_row, x = mixed.pop(n)
                phi[n] = basis(x[0], x[1])
                phi.pop(n - taps - 2, None)
                if self.trace:
                    self.trace.record(segment, n, phi1=phi[n][0], phi3=phi[n][1], phi5=phi[n][2])
                    if n < 0:
                        self.trace.flush(segment, n)

            # F6: kernel, error, clean
            n = j - delay - STAGE_KERNEL
            if n >= 0:
                d = composite.pop(n)
                y = [0, 0]
                nl = [0, 0]
                for m in range(taps):
                    p_row = phi[n - m] if n - m >= -delay else ZERO_BASIS
                    for order in range(3):
                        t = kernel_term(registers.coef[m][order], p_row[order])
                        y[0] += t[0]
                        y[1] += t[1]
                        if order:
                            nl[0] += t[0]
                            nl[1] += t[1]
                d16 = (16 * d[0], 16 * d[1])
                e = (sat(d16[0] - y[0], 18), sat(d16[1] - y[1], 18))
                clean = (sat((d16[0] - nl[0] + 8) >> 4, 12), sat((d16[1] - nl[1] + 8) >> 4, 12))
                error[n] = e
                output.append(clean)
                if self.observer:
                    self.observer(segment, n, d, [phi[n - m] if n - m >= -delay else ZERO_BASIS for m in range(taps)],
                                  e, clean, registers.coef)
                if self.trace:
                    self.trace.record(segment, n, d=d, y=tuple(y), e=e, clean=clean,
                                      a=[[tuple(registers.coef[m][o]) for o in range(3)] for m in range(taps)])
                    self.trace.flush(segment, n)

            # F7: update of the previous sample
            n = j - delay - STAGE_UPDATE
            if n >= 0:
                e = error.pop(n)
                if registers.adapt:
                    saturated = False
                    for m in range(taps):
                        p_row = phi[n - m] if n - m >= -delay else ZERO_BASIS
                        for order in range(3):
                            shift = 15 + registers.mu[order] - registers.boost[order]
                            u = update_product(e, p_row[order])
                            a = registers.coef[m][order]
                            for part in range(2):
                                a[part], flag = coefficient_add(a[part], u[part], shift)
                                saturated |= flag
                    self.updates.append((segment, n))
                    if saturated:
                        registers.saturated = True
                        self.saturations.append((segment, n))
                self.status.append((segment, n, registers.saturated))
        return output


# Vector files

def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//", 1)[0]
        words += [int(word, 16) for word in line.split()]
    return words


def load_case(folder):
    folder = pathlib.Path(folder)
    comp = [((w >> 24) & 1, signed(w >> 12, 12), signed(w, 12)) for w in read_hex(folder / "comp.hex")]
    decisions = [[((w >> 17) & 0x1F, w & 0x1FFFF) for w in read_hex(folder / f"dec{c}.hex")]
                 for c in range(CARRIERS)]
    config_words = read_hex(folder / "config.hex")
    config = list(zip(config_words[0::2], config_words[1::2]))
    event_words = read_hex(folder / "events.hex")
    events = [tuple(event_words[i:i + 4]) for i in range(0, len(event_words), 4)]
    resume_words = read_hex(folder / "resume.hex")
    resume = [resume_words[i:i + 4] for i in range(0, len(resume_words), 4)]
    clean = [(signed(w >> 12, 12), signed(w, 12)) for w in read_hex(folder / "clean.hex")]
    counts = read_hex(folder / "counts.hex")
    return {"comp": comp, "decisions": decisions, "config": config, "events": events, "resume": resume,
            "clean": clean, "counts": counts}


def main():
    parser = argparse.ArgumentParser(description="Run the NLIC model on a vector folder and compare with clean.hex")
    parser.add_argument("case", help="folder under tests/cases")
    parser.add_argument("--taps", type=int, default=2, help="MEMORY_TAPS")
    parser.add_argument("--trace", help="write per-sample internals to this file")
    parser.add_argument("--release", default="1.1", choices=RELEASES, help="release of the block")
    arguments = parser.parse_args()

    case = load_case(arguments.case)
    block = Block(arguments.taps, arguments.trace, arguments.release)
    clean = block.run(case["comp"], case["decisions"], case["config"], case["events"], case["resume"])
    expected = case["clean"]
    mismatches = sum(1 for a, b in zip(clean, expected) if a != b) + abs(len(clean) - len(expected))
    print(f"{arguments.case}: model {len(clean)} samples, clean.hex {len(expected)}, mismatches {mismatches}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
