import sys

MINIMUM_COMPARED = 64  # bits a candidate delay must match


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 3 or not all(field.isdigit() for field in fields):
                fail(f"{path}: line not understood: {line.strip()}")
            chains.append(tuple(int(field) for field in fields))
    if [chain for chain, _, _ in chains] != list(range(len(chains))) or not chains:
        fail(f"{path}: chains are not numbered from 0")
    return chains


# Returns each chain's bits as one string per direction, oldest first
def read_trace(path, width, cycles):
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    count = 0
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if (len(fields) != 3 or fields[0] != str(count) or len(fields[1]) != width
                    or len(fields[2]) != width or set(fields[1]) - set("01")
                    or set(fields[2]) - set("01xzXZ")):
                fail(f"{path}: line {count + 1} not understood: {line.strip()}")
            for chain in range(width):
                inputs[chain].append(fields[1][width - 1 - chain])
                outputs[chain].append(fields[2][width - 1 - chain].lower())
            count += 1
    if count != cycles:
        fail(f"{path}: {count} cycles traced, {cycles} expected")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


# Smallest delay at which scan_out repeats scan_in, plain or inverted
def observed_delay(driven, seen):
    flipped = driven.translate(str.maketrans("01", "10"))
    for delay in range(len(seen) - MINIMUM_COMPARED + 1):
        window = seen[delay:]
        if window == driven[:len(window)]:
            return delay, False
        if window == flipped[:len(window)]:
            return delay, True
    return None


def describe(delay, inverted):
    return f"{delay} cycles {'inverted' if inverted else 'plain'}"


# MAIN
if len(sys.argv) < 4:
    fail("usage: scan_shift.py CHAINS CYCLES TRACE...")
chains = read_chains(sys.argv[1])
cycles = int(sys.argv[2])
runs = [read_trace(path, len(chains), cycles) for path in sys.argv[3:]]
longest = max(flops + latches for _, flops, latches in chains)
if cycles < longest + MINIMUM_COMPARED:
    fail(f"{cycles} cycles do not flush a chain of {longest} stages")

failed = 0
for chain, flops, latches in chains:
    # Every flop stage shifts its QN and a lockup latch passes its D through
    expected = (flops, flops % 2 == 1)
    problems = []
    observed = set()
    flushed = []
    for inputs, outputs in runs:
        unknown = sum(bit not in "01" for bit in outputs[chain][flops:])
        if unknown:
            problems.append(f"{unknown} unknown bits after the flush")
        observed.add(observed_delay(inputs[chain], outputs[chain]))
        flushed.append(outputs[chain][flops:])
    if len(set(flushed)) > 1:
        problems.append("scan_out depends on the initial state")
    if observed != {expected}:
        problems.append("pattern not returned as described")
    seen = ", ".join("none" if result is None else describe(*result) for result in sorted(observed, key=str))
    verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
    latch_count = f"{latches} lockup latch" + ("" if latches == 1 else "es")
    print(f"chain {chain:2d}: {flops} flops, {latch_count}, "
          f"expected {describe(*expected)}, observed {seen}: {verdict}")
    failed += bool(problems)

if failed:
    fail(f"{failed} of {len(chains)} chains")
print("SCAN SHIFT PASS")
