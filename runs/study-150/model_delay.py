"""Reference scenario with two taps, from reset, at both STEP values, on the model in the given folder."""
import sys
import time

sys.path.insert(0, sys.argv[1])
import scenario

length, measure = int(sys.argv[2]), int(sys.argv[3])
start = time.time()
for step in (0xA4004, 0x004):
    block, before, after = scenario.run_reference(length, measure=measure, step=step, taps=2, release="1.1")
    print(f"{sys.argv[1]} STEP 0x{step:X} length {length} measure {measure}")
    print(scenario.report(before, after))
    print(f"saturations {len(block.saturations)} updates {len(block.updates)}")
print(f"seconds {time.time() - start:.0f}")
