# ============================================================================
# interleave.py : flit to rows and rows to codewords
# ============================================================================

from . import rs

ROWS          = 4
CODEWORDS     = 4
SUBCHANNELS   = 5
ROW_BITS      = 80
GRADE_BITS    = 2
ROW_MASK      = (1 << ROW_BITS) - 1


def slot(codeword, k):
    """Row and bit offset of symbol k of a codeword."""
    subchannel = k // 2
    half = k % 2
    row = (codeword - subchannel - 2 * half) % ROWS
    return row, 16 * subchannel + 8 * half


def flit_byte(flit, index):
    return (flit >> (8 * index)) & 0xFF


def data_symbols(flit, codeword):
    return [flit_byte(flit, 4 * j + codeword) for j in range(rs.DATA_SYMBOLS)]


def flit_from_codewords(codewords):
    flit = 0
    for codeword, symbols in enumerate(codewords):
        for j in range(rs.DATA_SYMBOLS):
            flit |= symbols[j] << (8 * (4 * j + codeword))
    return flit


def encode_flit(flit):
    return [rs.encode(data_symbols(flit, c)) for c in range(CODEWORDS)]


def rows_from_codewords(codewords):
    rows = [0] * ROWS
    for codeword, symbols in enumerate(codewords):
        for k, symbol in enumerate(symbols):
            row, offset = slot(codeword, k)
            rows[row] |= symbol << offset
    return rows


def codewords_from_rows(rows):
    codewords = []
    for codeword in range(CODEWORDS):
        symbols = []
        for k in range(rs.SYMBOLS):
            row, offset = slot(codeword, k)
            symbols.append((rows[row] >> offset) & 0xFF)
        codewords.append(symbols)
    return codewords


def grade_of(grades, row, subchannel):
    return (grades[row] >> (GRADE_BITS * subchannel)) & 3


def erasures_from_grades(grades, threshold):
    """Erased symbol indices of each codeword."""
    erasures = []
    for codeword in range(CODEWORDS):
        erased = []
        for k in range(rs.SYMBOLS):
            row, _ = slot(codeword, k)
            if grade_of(grades, row, k // 2) < threshold:
                erased.append(k)
        erasures.append(erased)
    return erasures


def grades_word(per_subchannel):
    word = 0
    for subchannel, grade in enumerate(per_subchannel):
        word |= (grade & 3) << (GRADE_BITS * subchannel)
    return word
