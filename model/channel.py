# ----------------------------------------------------------------------------
# channel.py -- flagged received words for tests
# ----------------------------------------------------------------------------

from rs import N, K, encode

WEAK_EXTRA = 8


def random_codeword(rng):
    return encode([rng.randrange(1024) for _ in range(K)])


def _other(rng, *avoid):
    while True:
        value = rng.randrange(1024)
        if value not in avoid:
            return value


def flagged_word(rng, lrp_errors, lrp_second_wrong=0, reliable_errors=0,
                 reliable_second_right=True, same_second=0, codeword=None):
    """Errors are placed at the 30 weakest positions, with extra ones among the reliable."""
    if codeword is None:
        codeword = random_codeword(rng)

    # reliabilities: a weak group with rel 0..19, the rest 24..63
    positions = list(range(N))
    rng.shuffle(positions)
    weak = positions[:30 + WEAK_EXTRA]
    reliability = [rng.randrange(24, 64) for _ in range(N)]
    for i in weak:
        reliability[i] = rng.randrange(0, 20)

    # the 30 weakest by the decoder's own key
    ranked = sorted(range(N), key=lambda i: (reliability[i], N - 1 - i))
    lrp = ranked[:30]
    others = ranked[30:]

    lrp_error_positions = rng.sample(lrp, lrp_errors)
    wrong_second = set(rng.sample(lrp_error_positions, lrp_second_wrong))
    # reliable-position errors sit mostly just above the LRP group
    candidates = others[:WEAK_EXTRA] + rng.sample(others[WEAK_EXTRA:], 4)
    reliable_error_positions = rng.sample(candidates, reliable_errors)

    hard = list(codeword)
    second = [0] * N
    for i in range(N):
        second[i] = _other(rng, hard[i])
    for i in lrp_error_positions + reliable_error_positions:
        hard[i] = _other(rng, codeword[i])
        right = (i not in wrong_second) if i in lrp_error_positions else reliable_second_right
        second[i] = codeword[i] if right else _other(rng, codeword[i], hard[i])
    # a few clean LRPs whose second choice repeats the hard symbol
    clean = [i for i in lrp if i not in lrp_error_positions]
    for i in rng.sample(clean, min(same_second, len(clean))):
        second[i] = hard[i]

    return {
        "codeword": codeword,
        "hard": hard,
        "second": second,
        "reliability": reliability,
        "lrp_errors": sorted(lrp_error_positions),
        "reliable_errors": sorted(reliable_error_positions),
    }
