# ============================================================================
# lane.py : lane transmit rows and receive status
# ============================================================================

from collections import namedtuple

from . import flit, interleave, rs

STATUS_CRC_ERROR     = 1 << 0
STATUS_HEADER_ERROR  = 1 << 1
STATUS_UNCORRECTABLE = 1 << 2
STATUS_CORRECTED     = 1 << 3
STATUS_BAD           = STATUS_CRC_ERROR | STATUS_HEADER_ERROR | STATUS_UNCORRECTABLE

RESET_THRESHOLD = 1
CLEAN_GRADES    = [interleave.grades_word([3] * interleave.SUBCHANNELS)] * interleave.ROWS

Received = namedtuple("Received", "head status delivered")


def transmit(head):
    codewords = interleave.encode_flit(flit.full_flit(head))
    return interleave.rows_from_codewords(codewords)


def null_rows():
    return transmit(flit.null_head())


def receive(rows, grades=CLEAN_GRADES, threshold=RESET_THRESHOLD):
    received = interleave.codewords_from_rows(rows)
    erasures = interleave.erasures_from_grades(grades, threshold)

    # Decode every codeword
    status = 0
    data = []
    for symbols, erased in zip(received, erasures):
        decoded = rs.decode(symbols, erased)
        if decoded.uncorrectable:
            status |= STATUS_UNCORRECTABLE
        if decoded.corrected:
            status |= STATUS_CORRECTED
        data.append(decoded.symbols[:rs.DATA_SYMBOLS])

    # CRC and header check
    head, crc_field = flit.split_flit(interleave.flit_from_codewords(data))
    if flit.flit_crc_mismatch(head, crc_field):
        status |= STATUS_CRC_ERROR
    if flit.header_error(head):
        status |= STATUS_HEADER_ERROR

    # Drop a good null flit
    delivered = not (good(status) and flit.unpack_head(head).type == flit.TYPE_NULL)
    return Received(head, status, delivered)


def good(status):
    return not status & STATUS_BAD
