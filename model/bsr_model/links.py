# ---------------------------------------------------------------------------
# links.py : ADC lane framing and host link packets
# ---------------------------------------------------------------------------
from .fixed import to_signed, to_unsigned

# ---------------------------------------------------------------------------
# ADC framing
# ---------------------------------------------------------------------------

FRAME_CYCLES = 5
FRAME_SAMPLES = 4


def pack_frame(samples):
    """80-bit frame of four (I, Q) samples of one antenna."""
    frame = 0
    for m, (value_i, value_q) in enumerate(samples):
        frame |= (to_unsigned(value_i, 10) | (to_unsigned(value_q, 10) << 10)) << (20 * m)
    return frame


def frame_cycles(frame):
    """(frame pin, rising-edge byte, falling-edge byte) for the five cycles."""
    cycles = []
    for j in range(FRAME_CYCLES):
        pair = (frame >> (16 * j)) & 0xFFFF
        cycles.append((int(j == 0), pair & 0xFF, pair >> 8))
    return cycles


def deframe(cycles):
    """Samples of one antenna from captured cycles, starting at a frame pin."""
    samples = []
    frame = 0
    position = None
    for frame_pin, rise, fall in cycles:
        if frame_pin:
            position = 0
            frame = 0
        if position is None:
            continue
        frame |= (rise | (fall << 8)) << (16 * position)
        position += 1
        if position == FRAME_CYCLES:
            for m in range(FRAME_SAMPLES):
                word = (frame >> (20 * m)) & 0xFFFFF
                samples.append((to_signed(word, 10), to_signed(word >> 10, 10)))
            position = None
    return samples


# ---------------------------------------------------------------------------
# Host packets
# ---------------------------------------------------------------------------

OP_WRITE = 0x1
OP_READ = 0x2
OP_RESPONSE = 0xA
OP_RECORD = 0xC


def nibbles(value, count):
    return [(value >> (4 * (count - 1 - k))) & 0xF for k in range(count)]


def value_of(nibble_list):
    value = 0
    for nibble in nibble_list:
        value = (value << 4) | nibble
    return value


def write_packet(address, data):
    return [OP_WRITE] + nibbles(address, 4) + nibbles(data, 16)


def read_packet(address):
    return [OP_READ] + nibbles(address, 4)


def response_packet(address, data):
    return [OP_RESPONSE] + nibbles(address, 4) + nibbles(data, 16)


def record_packet(slot, stamp, bits_value, bits, phases, magnitudes):
    packet = [OP_RECORD, slot & 0xF] + nibbles(stamp, 6) + nibbles(bits_value, bits // 4)
    for phase, magnitude in zip(phases, magnitudes):
        packet += nibbles(phase, 2) + nibbles(magnitude, 4)
    return packet


def parse_packet(packet, bits):
    """Decoded outbound packet as a dict, or None for a malformed one."""
    if not packet:
        return None
    if packet[0] == OP_RESPONSE and len(packet) == 21:
        return {"kind": "response", "address": value_of(packet[1:5]),
                "data": value_of(packet[5:21])}
    if packet[0] == OP_RECORD and len(packet) == 8 + bits // 4 + 24:
        body = packet[8 + bits // 4:]
        return {"kind": "record", "slot": packet[1], "stamp": value_of(packet[2:8]),
                "bits": value_of(packet[8:8 + bits // 4]),
                "phase": [value_of(body[6 * a:6 * a + 2]) for a in range(4)],
                "magnitude": [value_of(body[6 * a + 2:6 * a + 6]) for a in range(4)]}
    return None
