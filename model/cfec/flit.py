# ============================================================================
# flit.py : flit fields, null and idle flits
# ============================================================================

from collections import namedtuple

from . import crc

FLIT_BITS    = 256
HEAD_BITS    = 240
PAYLOAD_BITS = 224

TYPE_NULL    = 0b00
TYPE_IDLE    = 0b01
TYPE_DATA    = 0b10
TYPE_ILLEGAL = 0b11

# Field positions within the head (flit bits 255:16)
TYPE_LSB    = 238
NAK_BIT     = 237
RESTART_BIT = 236
SEQ_LSB     = 230
ACK_LSB     = 224
SEQ_MASK    = 0x3F
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1

Head = namedtuple("Head", "type nak restart seq ack payload")


def pack_head(flit_type, nak=0, restart=0, seq=0, ack=0, payload=0):
    if not 0 <= payload <= PAYLOAD_MASK:
        raise ValueError("payload wider than 224 bits")
    return ((flit_type & 3) << TYPE_LSB
            | (nak & 1) << NAK_BIT
            | (restart & 1) << RESTART_BIT
            | (seq & SEQ_MASK) << SEQ_LSB
            | (ack & SEQ_MASK) << ACK_LSB
            | payload)


def unpack_head(head):
    return Head(type=(head >> TYPE_LSB) & 3,
                nak=(head >> NAK_BIT) & 1,
                restart=(head >> RESTART_BIT) & 1,
                seq=(head >> SEQ_LSB) & SEQ_MASK,
                ack=(head >> ACK_LSB) & SEQ_MASK,
                payload=head & PAYLOAD_MASK)


def full_flit(head):
    return head << 16 | crc.flit_crc(head)


def split_flit(flit):
    return flit >> 16, flit & 0xFFFF


def null_head():
    return pack_head(TYPE_NULL)


def idle_head(nak, restart, seq, ack):
    return pack_head(TYPE_IDLE, nak, restart, seq, ack)


def data_head(nak, restart, seq, ack, payload):
    return pack_head(TYPE_DATA, nak, restart, seq, ack, payload)


def header_error(head):
    fields = unpack_head(head)
    if fields.type == TYPE_ILLEGAL:
        return True
    return fields.type in (TYPE_NULL, TYPE_IDLE) and fields.payload != 0


def flit_crc_mismatch(head, crc_field):
    return crc.flit_crc(head) != crc_field
