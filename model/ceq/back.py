# ==============================================================================
# back.py  Tracker and soft demapper reference model
# ==============================================================================

KIND_SF2 = 0
KIND_SF4 = 1
KIND_PILOT = 2

PILOT_COUNT = (6, 8, 5, 7, 6, 8, 8, 8)

NOISE_VAR_INIT = 256
NOISE_VAR_MAX = (1 << 24) - 1

REF_FRACTION = 6
REF_INIT = 128 << REF_FRACTION
REF_MAX = (1 << 21) - 1
THRESHOLD_MAX = (1 << 17) - 1

RECIPROCAL_BITS = 18
MEASURE_DROP = RECIPROCAL_BITS - REF_FRACTION
MEAN_SHIFT = {KIND_SF2: 9, KIND_SF4: 8}
RATIO_BITS = 15
THRESHOLD_DROP = REF_FRACTION + RATIO_BITS

LLR_BASE_SHIFT = 3
LLR_MAX = 31

NORTH_DEFAULT = {"format": 1, "beta_c": 15, "beta_ed_sf2": 21, "beta_ed_sf4": 15}


# ------------------------------------------------------------------------------
# Gain tables
# ------------------------------------------------------------------------------

def gain(beta):
    return beta if beta > 0 else 1


def reciprocal(beta):
    return ((1 << RECIPROCAL_BITS) + (5 * gain(beta)) // 2) // (5 * gain(beta))


def strongest_reciprocal(beta):
    return -(-(1 << RATIO_BITS) // gain(beta))


RECIPROCAL_TABLE = tuple(reciprocal(beta) for beta in range(32))
STRONGEST_TABLE = tuple(strongest_reciprocal(beta) for beta in range(32))


def pair_beta(ctx, kind):
    if kind == KIND_SF2:
        return int(ctx["beta_ed_sf2"])
    return int(ctx["beta_ed_sf4"])


def strongest(ctx):
    return max(gain(int(ctx["beta_ed_sf2"])), gain(int(ctx["beta_ed_sf4"])))


# ------------------------------------------------------------------------------
# Demapper
# ------------------------------------------------------------------------------

def threshold(ref, beta, strongest_gain):
    ratio = gain(beta) * STRONGEST_TABLE[strongest_gain]
    return min((ref * ratio) >> THRESHOLD_DROP, THRESHOLD_MAX)


def clip_llr(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def branch_llrs(y, thresh, shift):
    sign_llr = clip_llr(y >> shift)
    amp_llr = clip_llr((thresh - abs(y)) >> shift)
    return sign_llr, amp_llr


def demap(re, im, thresh, llr_shift):
    shift = LLR_BASE_SHIFT + llr_shift
    llr0, llr1 = branch_llrs(re, thresh, shift)
    llr2, llr3 = branch_llrs(im, thresh, shift)
    return [llr0, llr1, llr2, llr3]


def llr_word(user, last, llrs):
    word = (user & 3) << 25
    word |= (last & 1) << 24
    for index, llr in enumerate(llrs):
        word |= (llr & 0x3F) << (6 * index)
    return word


def marker_word(user):
    return llr_word(user, 1, [0, 0, 0, 0])


# ------------------------------------------------------------------------------
# Tracker
# ------------------------------------------------------------------------------

def iir(state, sample, shift):
    return state + ((sample - state) >> shift)


def pair_measure(total, kind, beta, strongest_gain):
    mean5 = total >> MEAN_SHIFT[kind]
    return min((mean5 * strongest_gain * RECIPROCAL_TABLE[beta]) >> MEASURE_DROP, REF_MAX)


def pilot_residual(pilots):
    count = len(pilots)
    sum_re = sum(re for re, _ in pilots)
    sum_im = sum(im for _, im in pilots)
    power = sum(re * re + im * im for re, im in pilots)
    spread = count * power - sum_re * sum_re - sum_im * sum_im
    return min(spread // (count * (count - 1)), NOISE_VAR_MAX)


class UserBack:

    def __init__(self, user):
        self.user = user
        self.noise_var = NOISE_VAR_INIT
        self.noise_seen = False
        self.ref = {KIND_SF2: REF_INIT, KIND_SF4: REF_INIT}
        self.ref_seen = False

    def thresholds(self, ctx):
        return {kind: threshold(self.ref[kind], pair_beta(ctx, kind), strongest(ctx))
                for kind in (KIND_SF2, KIND_SF4)}

    def slot(self, symbols, ctx, noise=True, refs=True):
        """Words of a slot. noise and refs say whether the slot may update
        the noise power and the references, which a slot cut by a realign
        may not."""
        thresh = self.thresholds(ctx)
        totals = {KIND_SF2: 0, KIND_SF4: 0}
        pilots = []
        words = []

        ended = False

        for kind, last, re, im in symbols:
            kind, last, re, im = int(kind), int(last), int(re), int(im)
            if kind == KIND_PILOT:
                pilots.append((re, im))
                continue
            totals[kind] += abs(re) + abs(im)
            llrs = demap(re, im, thresh[kind], int(ctx["llr_shift"]))
            words.append(llr_word(self.user, last, llrs))
            ended = ended or last == 1

        count = PILOT_COUNT[int(ctx["format"])]
        if noise and len(pilots) >= count:
            self.update_noise(pilot_residual(pilots[:count]), int(ctx["noise_shift"]))
        if refs and ended:
            self.update_refs(totals, ctx)
        return words

    def update_noise(self, residual, shift):
        if self.noise_seen:
            self.noise_var = iir(self.noise_var, residual, shift)
        else:
            self.noise_var = residual
        self.noise_seen = True

    def update_refs(self, totals, ctx):
        for kind in (KIND_SF2, KIND_SF4):
            measure = pair_measure(totals[kind], kind, pair_beta(ctx, kind), strongest(ctx))
            if self.ref_seen:
                self.ref[kind] = iir(self.ref[kind], measure, int(ctx["amp_shift"]))
            else:
                self.ref[kind] = measure
        self.ref_seen = True
