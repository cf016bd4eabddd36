"""Empty-buffer latency by the pipeline table."""

# Stage, fewest and most cycles
STAGES = (
    ("capture", 1, 1),
    ("descramble", 1, 1),
    ("bit align", 1, 2),
    ("deskew write and read", 2, 2),
    ("flit select", 1, 2),
    ("header check and accept", 1, 1),
    ("cut-through to the output register", 1, 1),
    ("top level (unregistered)", 0, 0),
)


def flit_latency(bit_offset, flit_offset, slot):
    """Cycles from the flit's last lane word on phy_rxd to vs_flit.

    bit_offset is the bit aligner offset of the latest lane after deskew (the
    largest, if several lanes are latest), flit_offset the flit aligner offset
    and slot the flit's place in the selected pair.
    """
    # Window position of the flit's last bit time, older word in 15:0
    last = flit_offset + 8 * slot + 7
    flit_select = 2 if last < 16 else 1
    bit_align = 2 if last % 16 + bit_offset < 16 else 1
    fixed = sum(low for name, low, high in STAGES if low == high)
    return fixed + bit_align + flit_select


def latency_range(bit_offset, flit_offset):
    values = [flit_latency(bit_offset, flit_offset, slot) for slot in (0, 1)]
    return min(values), max(values)


def latency_table():
    """{(bit offset, flit offset): (fewest, most)} for every pair of offsets."""
    return {(bit, flit): latency_range(bit, flit) for bit in range(16) for flit in range(16)}


def latest_lane_offset(delays):
    """Bit aligner offset of the latest lane, from per-lane line delays in bit times."""
    latest = max(delay // 16 for delay in delays)
    return max(delay % 16 for delay in delays if delay // 16 == latest)


def main():
    print("bit offset down, flit offset across: fewest-most cycles")
    print("     " + " ".join(f"{flit:>5}" for flit in range(16)))
    for bit in range(16):
        cells = " ".join("{}-{}".format(*latency_range(bit, flit)).rjust(5) for flit in range(16))
        print(f"{bit:>4} {cells}")
    low = min(value[0] for value in latency_table().values())
    high = max(value[1] for value in latency_table().values())
    print(f"overall {low} to {high} cycles")


if __name__ == "__main__":
    main()
