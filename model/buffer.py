"""Soft-output buffer model"""

CODEWORD_LLRS = 6144
WORD_LLRS = 6
CODEWORD_WORDS = CODEWORD_LLRS // WORD_LLRS
LLR_BITS = 5

# LLRs per stream for MOD codes 0 to 3 (3 acts as 64-QAM)
STREAM_LLRS = (2, 4, 6, 6)


def pack_word(llrs):
    """Pack six signed LLRs into a 30-bit word, the first in bits [4:0]."""
    word = 0
    for position, value in enumerate(llrs):
        if not -16 <= value <= 15:
            raise ValueError(f"LLR {value} does not fit in {LLR_BITS} bits")
        word |= (value & 0x1F) << (LLR_BITS * position)
    return word


def read_address(m):
    """Buffer address of the m-th word sent (32 x 32 word interleaver)."""
    return ((m & 31) << 5) | (m >> 5)


class BufferModel:
    """Packs descriptor records and their LLRs into codewords in output order."""

    def __init__(self):
        self._filling = []
        self._codewords = []

    def push(self, record, llr0=None, llr1=None):
        kind = record["kind"]

        # drop the partly filled codeword
        if kind == "flush":
            self._filling = []
            return

        count0 = STREAM_LLRS[record["mod0"] & 3]
        count1 = STREAM_LLRS[record["mod1"] & 3]
        if kind == "skipped":
            values = [0] * (count0 + count1)
        elif kind == "processed":
            if llr0 is None or llr1 is None:
                raise ValueError("a processed record needs llr0 and llr1")
            if len(llr0) < count0 or len(llr1) < count1:
                raise ValueError("fewer LLRs than the modulation carries")
            values = list(llr0[:count0]) + list(llr1[:count1])
        else:
            raise ValueError(f"unknown record kind {kind!r}")

        # fill in symbol order, closing each codeword at 6144 LLRs
        for value in values:
            self._filling.append(value)
            if len(self._filling) == CODEWORD_LLRS:
                self._close()

    def _close(self):
        stored = [pack_word(self._filling[WORD_LLRS * n:WORD_LLRS * (n + 1)])
                  for n in range(CODEWORD_WORDS)]
        sent = [(int(m == CODEWORD_WORDS - 1), stored[read_address(m)])
                for m in range(CODEWORD_WORDS)]
        self._codewords.append(sent)
        self._filling = []

    def codewords(self):
        """Complete codewords, each a list of (last, data30) in output order."""
        return [list(codeword) for codeword in self._codewords]

    def words(self):
        """All words in output order, with llr_ready always 1 (no overflow)."""
        return [word for codeword in self._codewords for word in codeword]

    def filling(self):
        """Number of LLRs of the codeword that is still being filled."""
        return len(self._filling)
