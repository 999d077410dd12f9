# ============================================================================
# crc.py : CRC-16 over the flit head
# ============================================================================

POLYNOMIAL = 0x1021
INITIAL    = 0xFFFF
HEAD_BITS  = 240


def crc16_bits(value, width, crc=INITIAL):
    """Feed value[width-1] first, as the lane does."""
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def crc16_bytes(data, crc=INITIAL):
    for byte in data:
        crc = crc16_bits(byte, 8, crc)
    return crc


def flit_crc(head):
    return crc16_bits(head, HEAD_BITS)
