import collections

FIELD_POLY = 0x11D
ALPHA = 0x02

NUM_SYMBOLS = 72
NUM_DATA_SYMBOLS = 64
NUM_CHECKS = 8
NUM_PINS = 36
MAX_ERRORS = 4

# inverse of 1 + alpha^-1 = 0x8f
PIN_E2_SCALE = 0xF5

STATUS_CLEAN = 0
STATUS_PIN = 1
STATUS_SYMBOL = 2
STATUS_UNCORRECTABLE = 3

ENTRIES = 128
REREAD_DEPTH = 4


# field tables
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(256)")
    return EXP[(255 - LOG[a]) % 255]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(exponent):
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def symbol_locator(position):
    return gf_pow(NUM_SYMBOLS - 1 - position)


def symbol_pin(position):
    return position // 2


# word packing
def word_to_symbols(word):
    return [(word >> (8 * i)) & 0xFF for i in range(NUM_SYMBOLS)]


def symbols_to_word(symbols):
    word = 0
    for i, symbol in enumerate(symbols):
        word |= symbol << (8 * i)
    return word


def syndromes_to_word(syndromes):
    return symbols_to_word(syndromes)


def word_to_syndromes(word):
    return [(word >> (8 * j)) & 0xFF for j in range(NUM_CHECKS)]


# encoder
def generator_polynomial():
    """Coefficients of prod (x + alpha^j), j = 0..7, highest degree first."""
    generator = [1]
    for j in range(NUM_CHECKS):
        root = gf_pow(j)
        product = generator + [0]
        for k in range(1, len(product)):
            product[k] ^= gf_mul(generator[k - 1], root)
        generator = product
    return generator


GENERATOR = generator_polynomial()


def encode(data):
    if len(data) != NUM_DATA_SYMBOLS:
        raise ValueError("encode takes 64 data symbols")
    checks = [0] * NUM_CHECKS
    for symbol in data:
        feedback = symbol ^ checks[0]
        checks = checks[1:] + [0]
        if feedback:
            for k in range(NUM_CHECKS):
                checks[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return list(data) + checks


# syndromes
_TIMES_ALPHA_POWER = [[gf_mul(a, gf_pow(j)) for a in range(256)] for j in range(NUM_CHECKS)]


def syndromes(symbols):
    if len(symbols) != NUM_SYMBOLS:
        raise ValueError("syndromes take 72 symbols")
    result = []
    for j in range(NUM_CHECKS):
        times = _TIMES_ALPHA_POWER[j]
        value = 0
        for symbol in symbols:
            value = times[value] ^ symbol
        result.append(value)
    return result


# pin checkers
def pin_locators(pin):
    return symbol_locator(2 * pin), symbol_locator(2 * pin + 1)


def pin_coefficients(pin):
    x1, x2 = pin_locators(pin)
    return x1 ^ x2, gf_mul(x1, x2)


_PIN_COEFFICIENTS = [pin_coefficients(pin) for pin in range(NUM_PINS)]


def pin_residuals(syndromes, pin):
    s1, s2 = _PIN_COEFFICIENTS[pin]
    return [syndromes[j + 2] ^ gf_mul(s1, syndromes[j + 1]) ^ gf_mul(s2, syndromes[j])
            for j in range(NUM_CHECKS - 2)]


def pin_check(syndromes, pin):
    s1, s2 = _PIN_COEFFICIENTS[pin]
    for j in range(NUM_CHECKS - 2):
        if syndromes[j + 2] ^ gf_mul(s1, syndromes[j + 1]) ^ gf_mul(s2, syndromes[j]):
            return False
    return True


def fired_pins(syndromes):
    return [pin for pin in range(NUM_PINS) if pin_check(syndromes, pin)]


def pin_e2_table(pin):
    """Per-pin constant X1^-1 * 0xF5."""
    x1, _ = pin_locators(pin)
    return gf_mul(gf_inv(x1), PIN_E2_SCALE)


def pin_error_values(syndromes, pin):
    """Return (e1, e2) for symbols 2p and 2p+1."""
    e2 = gf_mul(syndromes[1], pin_e2_table(pin)) ^ gf_mul(syndromes[0], PIN_E2_SCALE)
    e1 = syndromes[0] ^ e2
    return e1, e2


# slow path
def berlekamp_massey(syndromes):
    """Return the locator (lowest degree first, trailing zeros removed) and L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(NUM_CHECKS):
        discrepancy = syndromes[n]
        for i in range(1, min(len(locator), n + 1)):
            discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= gf_mul(scale, coefficient)
        if 2 * length <= n:
            previous = locator
            previous_discrepancy = discrepancy
            length = n + 1 - length
            shift = 1
        else:
            shift += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def chien_search(locator):
    """Symbol positions i whose inverse locator alpha^(i-71) is a root."""
    return [i for i in range(NUM_SYMBOLS)
            if poly_eval(locator, gf_inv(symbol_locator(i))) == 0]


def forney(syndromes, locator, positions):
    evaluator = [0] * NUM_CHECKS
    for i, coefficient in enumerate(locator):
        for j in range(NUM_CHECKS - i):
            evaluator[i + j] ^= gf_mul(coefficient, syndromes[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    values = []
    for position in positions:
        x = symbol_locator(position)
        x_inverse = gf_inv(x)
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            raise ArithmeticError("repeated root at symbol %d" % position)
        # first root is alpha^0, so the factor X_k stays
        values.append(gf_div(gf_mul(x, poly_eval(evaluator, x_inverse)), denominator))
    return values


SlowResult = collections.namedtuple("SlowResult", "status length degree positions values")


def slow_path(syndromes):
    locator, length = berlekamp_massey(syndromes)
    degree = len(locator) - 1
    positions = chien_search(locator)
    if 1 <= length <= MAX_ERRORS and degree == length and len(positions) == length:
        return SlowResult(STATUS_SYMBOL, length, degree, positions,
                          forney(syndromes, locator, positions))
    return SlowResult(STATUS_UNCORRECTABLE, length, degree, positions, [])


# classification and correction
Decision = collections.namedtuple("Decision", "status pin e1 e2 corrections")


def classify(syndromes):
    if not any(syndromes):
        return Decision(STATUS_CLEAN, None, 0, 0, [])
    pins = fired_pins(syndromes)
    if len(pins) == 1:
        pin = pins[0]
        e1, e2 = pin_error_values(syndromes, pin)
        return Decision(STATUS_PIN, pin, e1, e2, [(2 * pin, e1), (2 * pin + 1, e2)])
    result = slow_path(syndromes)
    return Decision(result.status, None, 0, 0, list(zip(result.positions, result.values)))


def correct(symbols, corrections):
    corrected = list(symbols)
    for position, value in corrections:
        corrected[position] ^= value
    return corrected


def decode(symbols):
    """Return (decision, released codeword symbols)."""
    decision = classify(syndromes(symbols))
    if decision.status == STATUS_UNCORRECTABLE:
        return decision, list(symbols)
    return decision, correct(symbols, decision.corrections)


# release order and credits
Arrival = collections.namedtuple("Arrival", "cycle tag status finish")
Release = collections.namedtuple("Release", "cycle tag status")
ReleaseTrace = collections.namedtuple(
    "ReleaseTrace",
    "releases rereads reread_queued dropped pending credits_returned credits_available "
    "max_occupancy")


def _always_ready(cycle):
    return True


def release_trace(arrivals, credits=ENTRIES, reread_ready=_always_ready,
                  reread_depth=REREAD_DEPTH, horizon=None):
    """Transaction-level release of a trace of Arrival tuples.

    Each cycle runs in this order: the scheduler takes the head re-read tag
    if reread_ready(cycle), the ingress accepts or drops the cycle's read,
    then the head entry is released if its class is known (at arrival for
    status 0 and 1, at finish for 2 and 3). A credit returned in cycle t
    covers a read from cycle t + 1 on.
    """
    arrivals = sorted(arrivals, key=lambda arrival: arrival.cycle)
    for earlier, later in zip(arrivals, arrivals[1:]):
        if earlier.cycle == later.cycle:
            raise ValueError("two reads in cycle %d" % later.cycle)
    for arrival in arrivals:
        if arrival.status in (STATUS_SYMBOL, STATUS_UNCORRECTABLE):
            if arrival.finish is None or arrival.finish < arrival.cycle:
                raise ValueError("slow read %r needs a finish cycle" % (arrival.tag,))

    if horizon is None:
        last = max([0] + [a.cycle for a in arrivals] + [a.finish or 0 for a in arrivals])
        horizon = last + 2 * ENTRIES + reread_depth + 8

    available = credits
    buffer = collections.deque()
    reread_queue = collections.deque()
    releases, rereads, dropped = [], [], []
    max_occupancy = 0
    next_arrival = 0
    cycle = 0
    while cycle <= horizon:
        if next_arrival == len(arrivals) and not buffer and not reread_queue:
            break

        if reread_queue and reread_ready(cycle):
            rereads.append((cycle, reread_queue.popleft()))

        returned = 0
        if next_arrival < len(arrivals) and arrivals[next_arrival].cycle == cycle:
            arrival = arrivals[next_arrival]
            next_arrival += 1
            if available > 0:
                available -= 1
                ready = cycle if arrival.status in (STATUS_CLEAN, STATUS_PIN) else arrival.finish
                buffer.append((arrival, ready))
                max_occupancy = max(max_occupancy, len(buffer))
            else:
                dropped.append(arrival.tag)

        if buffer and buffer[0][1] <= cycle:
            head = buffer[0][0]
            blocked = head.status == STATUS_UNCORRECTABLE and len(reread_queue) >= reread_depth
            if not blocked:
                buffer.popleft()
                releases.append(Release(cycle, head.tag, head.status))
                returned = 1
                if head.status == STATUS_UNCORRECTABLE:
                    reread_queue.append(head.tag)

        available += returned
        if available + len(buffer) != credits:
            raise AssertionError("credits and entries do not add up in cycle %d" % cycle)
        cycle += 1

    pending = [entry[0].tag for entry in buffer]
    return ReleaseTrace(releases, rereads, list(reread_queue), dropped, pending,
                        len(releases), available, max_occupancy)
