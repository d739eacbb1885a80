# ----------------------------------------------------------------------------
# snippet.py  Expected snippet words and bytes of a detection
# ----------------------------------------------------------------------------

from model.rx import index_distance, wrap_index

SNIPPET_LEAD    = 156     # samples ahead of the peak
SNIPPET_SAMPLES = 192
SNIPPET_WORDS   = SNIPPET_SAMPLES // 2


def snippet_start(peak):
    return wrap_index(peak - SNIPPET_LEAD) & ~3


def snippet_samples(samples, peak, first_index=0):
    # Sample 0 of samples has the index first_index, and samples before it are zero
    start = index_distance(snippet_start(peak), first_index)
    return [int(samples[n]) & 0xFFFF if n >= 0 else 0
            for n in range(start, start + SNIPPET_SAMPLES)]


def snippet_words(samples, peak, first_index=0):
    values = snippet_samples(samples, peak, first_index)
    return [values[2 * m] | (values[2 * m + 1] << 16) for m in range(SNIPPET_WORDS)]


def snippet_bytes(samples, peak, first_index=0):
    return b"".join(word.to_bytes(4, "little")
                    for word in snippet_words(samples, peak, first_index))
