# ----------------------------------------------------------------------------
# snippet.py  Expected snippet words and bytes of a detection
# ----------------------------------------------------------------------------

SNIPPET_LEAD    = 156     # samples ahead of the peak
SNIPPET_SAMPLES = 192
SNIPPET_WORDS   = SNIPPET_SAMPLES // 2


def snippet_start(peak):
    return 4 * ((peak - SNIPPET_LEAD) >> 2)


def snippet_samples(samples, peak):
    # Samples with a negative index are zero
    start = snippet_start(peak)
    return [int(samples[n]) & 0xFFFF if n >= 0 else 0
            for n in range(start, start + SNIPPET_SAMPLES)]


def snippet_words(samples, peak):
    values = snippet_samples(samples, peak)
    return [values[2 * m] | (values[2 * m + 1] << 16) for m in range(SNIPPET_WORDS)]


def snippet_bytes(samples, peak):
    return b"".join(word.to_bytes(4, "little") for word in snippet_words(samples, peak))
