"""Hand-computed checks of the model's arithmetic and timing rules."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import nlic_model as model
import tables

results = []


def check(name, got, expected):
    passed = got == expected
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name}: got {got}, expected {expected}")


# Tables
check("H[0]", tables.H[0], 2047)
check("H[32], pulse limit at one symbol", tables.H[32], -123)
check("S[0]", tables.S[0], 6)
check("S[255]", tables.S[255], 2047)
check("QPSK code 0", tables.point(0, 0), (339, 339))
check("QPSK code 6 uses its low bits", tables.point(0, 6), (-339, -339))
check("16APSK code 4", tables.point(2, 4), (464, 124))

# Unwrap across the 2^17 boundary
check("unwrap", model.unwrap(131000, 709, 642), 642)

# Shaping tap: 11 samples at 1.5 Mbaud is 32.26/32 symbol, rounded to index 32
check("shaping tap at dt = 704", model.shaping_tap(704, 5913), -123)
check("shaping tap beyond the table", model.shaping_tap(64 * 50, 5913), 0)

# Mixer at a quarter turn: sin = S[255] = 2047, cos = -S[0] = -6
check("mixer", model.mixer(1000, -500, 3000, 0x40000000), (728, 1465))

# Basis
check("basis", model.basis(20000, -10000), ((20000, -10000), (9312, -4657), (4335, -2168)))

# Kernel term
check("kernel term", model.kernel_term((-16384, 8192), (1000, -3000)), (250, 1750))

# Update with rounding, MU = 2
check("update step", model.update_step((1000, -200), (3000, 500), 2), (22, -8))
check("update step, half rounds up", model.update_step((65536, 0), (1, 0), 2), (1, 0))
check("update step, minus half rounds up", model.update_step((-65536, 0), (1, 0), 2), (0, 0))

# Boosted update: s = 15 + MU - BOOST
check("update step, boost 2 on MU 2", model.update_step((1000, -200), (3000, 500), 2, 2), (89, -34))
check("update step, s = 1", model.update_step((1000, -200), (3000, 500), 0, 14), (1450000, -550000))
check("update step, s = 0 takes the product whole", model.update_step((1000, -200), (3000, 500), 0, 15),
      (2900000, -1100000))
# Coefficient add and SAT: the step is u >>> s clamped to 19 bits, the rounding bit comes in as
# the carry, and SAT compares the 20-bit sum. With s = 1, u = 524288 clamps to 262143 with r = 0,
# and u = -524289 to -262144 with r = 1, so each lands exactly on the other limit.
check("add, plain step", model.coefficient_add(1000, -300 << 15, 15), (700, False))
check("add, step rounded up by the carry", model.coefficient_add(5, 3 << 14, 15), (7, False))
check("add, sum on the upper limit", model.coefficient_add(131070, 1 << 15, 15), (131071, False))
check("add, sum one past the upper limit", model.coefficient_add(131071, 1 << 14, 15), (131071, True))
check("add, saturating", model.coefficient_add(131000, 200 << 15, 15), (131071, True))
check("add, saturating below", model.coefficient_add(-131000, -200 << 15, 15), (-131072, True))
check("add, clamped step from the lower limit to the upper", model.coefficient_add(-131072, 524288, 1),
      (131071, False))
check("add, clamped step from the upper limit to the lower", model.coefficient_add(131071, -524289, 1),
      (-131072, False))
check("add, clamped step past the upper limit", model.coefficient_add(-131071, 524288, 1), (131071, True))

# The add gives the Adaptation formulas' coefficient in every case
generator = random.Random(3)
differ = 0
for _ in range(20000):
    a = generator.randint(-131072, 131071)
    e = (generator.randint(-131072, 131071), generator.randint(-131072, 131071))
    p = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
    mu, boost = generator.randint(0, 15), generator.randint(0, 15)
    for part in range(2):
        written, _ = model.coefficient_add(a, model.update_product(e, p)[part], 15 + mu - boost)
        if written != model.sat(a + model.update_step(e, p, mu, boost)[part], 18):
            differ += 1
check("add against sat18(a + step), random updates", differ, 0)

registers = model.Registers(2, "1.0")
registers.write(model.ADDRESS_STEP, 0xFF40F)
check("release 1.0 ignores the boosts", (registers.mu, registers.boost), ([15, 0, 4], [0, 0, 0]))
registers = model.Registers(2, "1.1")
registers.write(model.ADDRESS_STEP, 0xFF40F)
check("release 1.1 takes the boosts", (registers.mu, registers.boost), ([15, 0, 4], [0, 15, 15]))

# Phase detector
check("phase detector", model.phase_detector((-2048, 2047), (32767, -32768)), -34815)
check("phase detector at its extreme", model.phase_detector((-2048, -2048), (-32768, 32767)), 134215680)


# Straight delay line: adaptation off, reset coefficients
def line_case(control, frames=3000, delay=40):
    generator = random.Random(5)
    comp = [(1 if j % 2048 == 0 else 0, generator.randint(-2048, 2047), generator.randint(-2048, 2047))
            for j in range(frames)]
    decisions = [[(generator.randint(0, 31), (64 * (-delay + 3) + 709 * k) % (1 << 17)) for k in range(400)]]
    decisions += [[], [], []]
    config = [(0x044, 5913), (0x048, 709), (0x04C, 0x0FFF), (0x040, 0x01234567),
              (0x014, delay), (0x010, 0x000), (0x008, control)]
    return comp, decisions, config


comp, decisions, config = line_case(0x011)
block = model.Block(3)
clean = block.run(comp, decisions, config, [], [])
check("delay line: sample count", len(clean), len(comp) - 40 - 6)
check("delay line: clean equals d", sum(1 for c, d in zip(clean, comp) if c != d[1:]), 0)
check("delay line: coefficients kept", block.registers.coef[0][0] + block.registers.coef[1][1], [32768, 0, 0, 0])

# Adaptation on: updates of samples 0 to J-D-8 exactly
comp, decisions, config = line_case(0x111)
block = model.Block(3)
clean = block.run(comp, decisions, config, [], [])
check("updates made", (block.updates[0][1], block.updates[-1][1], len(block.updates)),
      (0, len(comp) - 40 - 8, len(comp) - 40 - 7))

# Restart at sample 2000 with D 40 -> 60, decisions resuming at the first centre after 2048 - 60
comp, decisions, config = line_case(0x111)
resume = [[183, model.NO_RESUME, model.NO_RESUME, model.NO_RESUME]]
block = model.Block(3)
clean = block.run(comp, decisions, config, [(2000, 0x014, 60, 0)], resume)
first_segment = [n for segment, n in block.updates if segment == 0]
check("restart: last update before it", first_segment[-1], 2000 - 40 - 8)
check("restart: cleaned samples", len(clean), (2000 - 40 - 6) + (len(comp) - 2048 - 60 - 6))
check("restart: first update after it", [n for segment, n in block.updates if segment == 1][0], 0)

# Memory test at sample 2000, started with CONTROL at 0 and followed by CONTROL written back: the
# same stream and coefficients as a DELAY write of the same delay there
delay_restart = model.Block(3)
expected = delay_restart.run(comp, decisions, config, [(2000, 0x014, 40, 0)], resume)
block = model.Block(3)
clean = block.run(comp, decisions, config, [(2000, 0x008, 0x000, model.NO_RESUME), (2000, 0x028, 1, model.NO_RESUME),
                                            (2000, 0x008, 0x111, 0)], resume)
check("memory test: cleaned samples", len(clean), len(expected))
check("memory test: samples unlike a DELAY write's restart", sum(1 for a, b in zip(clean, expected) if a != b), 0)
check("memory test: coefficients as after a DELAY write", block.registers.coef == delay_restart.registers.coef, True)

# A start while CONTROL is not 0 is refused and changes nothing
unchanged = model.Block(3).run(comp, decisions, config, [], [])
clean = model.Block(3).run(comp, decisions, config, [(2000, 0x028, 1, model.NO_RESUME)], [])
check("memory test refused: samples unlike the stream without it",
      (len(clean), sum(1 for a, b in zip(clean, unchanged) if a != b)), (len(unchanged), 0))

# SAT on the delay line with a(3,0) written at its upper limit, whose updates saturate from sample 1
# to sample 331. A write of 0x4000 to STATUS and a restart leave it, and 0x8000 clears it.
comp, decisions, config = line_case(0x111)
config = config[:-1] + [(0x108, 131071)] + config[-1:]
events = [(1000, 0x00C, 0x4000, model.NO_RESUME), (2000, 0x014, 60, 0), (2500, 0x00C, 0x8000, model.NO_RESUME)]
block = model.Block(3)
block.run(comp, decisions, config, events, resume)
sat_after = {(segment, n): value for segment, n, value in block.status}
check("SAT: saturating updates", (block.saturations[0], block.saturations[-1], len(block.saturations)),
      ((0, 1), (0, 331), 15))
check("SAT after the updates of samples 0 and 1", (sat_after[(0, 0)], sat_after[(0, 1)]), (False, True))
check("SAT after a write of 0x4000", sat_after[(0, 1000 - 40 - 7)], True)
check("SAT after the restart", sat_after[(1, 0)], True)
check("SAT before and after a write of 0x8000",
      (sat_after[(1, 2500 - 2048 - 60 - 8)], sat_after[(1, 2500 - 2048 - 60 - 7)], block.registers.saturated),
      (True, False, False))
block = model.Block(3)
block.run(comp, decisions, config[:-1] + [(0x008, 0x011)], [], [])
check("SAT after a coefficient write at the limit with adaptation off", block.registers.saturated, False)

failed = results.count(False)
print(f"{results.count(True)} passed, {failed} failed")
sys.exit(1 if failed else 0)
