import os
import random
import unittest

import gen_vectors
import rsd_model as model
from rsd_model import Arrival, Release


def random_data(rng):
    return [rng.randrange(256) for _ in range(model.NUM_DATA_SYMBOLS)]


def add_error(symbols, positions, values):
    received = list(symbols)
    for position, value in zip(positions, values):
        received[position] ^= value
    return received


def unit_syndromes(position):
    return model.syndromes(add_error([0] * model.NUM_SYMBOLS, [position], [1]))


def independent(first, second):
    for i in range(len(first)):
        for j in range(i + 1, len(first)):
            if model.gf_mul(first[i], second[j]) != model.gf_mul(first[j], second[i]):
                return True
    return False


def rank(columns):
    rows = [list(row) for row in zip(*columns)]
    found = 0
    for column in range(len(columns)):
        pivot = next((r for r in range(found, len(rows)) if rows[r][column]), None)
        if pivot is None:
            continue
        rows[found], rows[pivot] = rows[pivot], rows[found]
        scale = model.gf_inv(rows[found][column])
        rows[found] = [model.gf_mul(scale, value) for value in rows[found]]
        for r in range(len(rows)):
            if r != found and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ model.gf_mul(factor, b) for a, b in zip(rows[r], rows[found])]
        found += 1
    return found


class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        powers = {model.gf_pow(e) for e in range(255)}
        self.assertEqual(len(powers), 255)
        self.assertEqual(model.gf_pow(8), 0x1D)

    def test_pin_constant(self):
        self.assertEqual(model.gf_pow(-1), 0x8E)
        self.assertEqual(1 ^ model.gf_pow(-1), 0x8F)
        self.assertEqual(model.gf_mul(0x8F, model.PIN_E2_SCALE), 0x01)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(model.gf_mul(a, model.gf_inv(a)), 1)


class EncoderTest(unittest.TestCase):

    def test_generator_roots(self):
        generator = list(reversed(model.GENERATOR))
        self.assertEqual(len(generator), 9)
        for j in range(8):
            self.assertEqual(model.poly_eval(generator, model.gf_pow(j)), 0)
        self.assertNotEqual(model.poly_eval(generator, model.gf_pow(8)), 0)

    def test_round_trip(self):
        rng = random.Random(1)
        for _ in range(300):
            data = random_data(rng)
            codeword = model.encode(data)
            self.assertEqual(codeword[:64], data)
            self.assertEqual(model.syndromes(codeword), [0] * 8)
            word = model.symbols_to_word(codeword)
            self.assertLess(word, 1 << 576)
            self.assertEqual(model.word_to_symbols(word), codeword)
            decision, released = model.decode(codeword)
            self.assertEqual(decision.status, model.STATUS_CLEAN)
            self.assertEqual(released[:64], data)

    def test_checks_are_remainder(self):
        rng = random.Random(2)
        data = random_data(rng)
        codeword = model.encode(data)
        remainder = data + [0] * 8
        for i in range(64):
            factor = remainder[i]
            for k in range(9):
                remainder[i + k] ^= model.gf_mul(factor, model.GENERATOR[k])
        self.assertEqual(codeword[64:], remainder[64:])

    def test_symbol_order(self):
        # symbol i carries locator alpha^(71-i)
        for position in range(72):
            expected = [model.gf_pow((71 - position) * j) for j in range(8)]
            self.assertEqual(unit_syndromes(position), expected)


class PinPathTest(unittest.TestCase):

    def check_pin_word(self, sent, positions, values):
        received = add_error(sent, positions, values)
        decision, released = model.decode(received)
        pin = model.symbol_pin(positions[0])
        self.assertEqual(decision.status, model.STATUS_PIN, (positions, values))
        self.assertEqual(decision.pin, pin)
        self.assertEqual(released, sent, (positions, values))
        expected = {2 * pin: 0, 2 * pin + 1: 0}
        expected.update(zip(positions, values))
        self.assertEqual((decision.e1, decision.e2), (expected[2 * pin], expected[2 * pin + 1]))

    def test_every_single_bit(self):
        sent = model.encode(random_data(random.Random(3)))
        for bit in range(576):
            word = model.symbols_to_word(sent) ^ (1 << bit)
            received = model.word_to_symbols(word)
            decision, released = model.decode(received)
            self.assertEqual(decision.status, model.STATUS_PIN, bit)
            self.assertEqual(decision.pin, bit // 16)
            self.assertEqual(model.symbols_to_word(released), model.symbols_to_word(sent), bit)

    def test_every_pair_on_one_pin(self):
        sent = model.encode(random_data(random.Random(4)))
        for e1 in range(256):
            for e2 in range(256):
                if e1 or e2:
                    received = add_error(sent, [0, 1], [e1, e2])
                    decision, released = model.decode(received)
                    self.assertEqual((decision.status, decision.pin, decision.e1, decision.e2),
                                     (model.STATUS_PIN, 0, e1, e2))
                    self.assertEqual(released, sent)

    def test_bursts_on_every_pin(self):
        rng = random.Random(5)
        for pin in range(model.NUM_PINS):
            for _ in range(20):
                sent = model.encode(random_data(rng))
                self.check_pin_word(sent, [2 * pin], [rng.randrange(1, 256)])
                self.check_pin_word(sent, [2 * pin + 1], [rng.randrange(1, 256)])
                self.check_pin_word(sent, [2 * pin, 2 * pin + 1],
                                    [rng.randrange(1, 256), rng.randrange(1, 256)])

    def test_dr1_case(self):
        sent = model.encode([0] * 64)
        received = model.word_to_symbols(model.symbols_to_word(sent) ^ (1 << 8))
        syndromes = model.syndromes(received)
        self.assertEqual(syndromes[:2], [0x01, 0x5E])
        self.assertEqual(model.fired_pins(syndromes), [0])

        # the wrong divisor, 1 + alpha
        x1, _ = model.pin_locators(0)
        sum_term = model.gf_mul(syndromes[1], model.gf_inv(x1)) ^ syndromes[0]
        wrong_e2 = model.gf_div(sum_term, 1 ^ model.ALPHA)
        self.assertEqual((wrong_e2, syndromes[0] ^ wrong_e2), (0x8E, 0x8F))

        decision, released = model.decode(received)
        self.assertEqual((decision.status, decision.pin, decision.e1, decision.e2),
                         (model.STATUS_PIN, 0, 0x00, 0x01))
        self.assertEqual(released, sent)

    def test_error_value_table(self):
        for pin in range(model.NUM_PINS):
            x1, x2 = model.pin_locators(pin)
            self.assertEqual(x2, model.gf_mul(x1, model.gf_pow(-1)))
            self.assertEqual(model.gf_mul(model.pin_e2_table(pin), x1), model.PIN_E2_SCALE)


class WrongPinTest(unittest.TestCase):

    def test_single_symbols(self):
        for position in range(72):
            self.assertEqual(model.fired_pins(unit_syndromes(position)), [position // 2])

    def test_every_pair_of_positions(self):
        # checker residuals are linear in the error values, so independent
        # residual vectors mean that no nonzero pair of values passes
        residuals = [[model.pin_residuals(unit_syndromes(position), pin)
                      for pin in range(model.NUM_PINS)] for position in range(72)]
        for first in range(72):
            for second in range(first + 1, 72):
                for pin in range(model.NUM_PINS):
                    first_on = first // 2 == pin
                    second_on = second // 2 == pin
                    u = residuals[first][pin]
                    v = residuals[second][pin]
                    self.assertEqual(not any(u), first_on)
                    self.assertEqual(not any(v), second_on)
                    if not first_on and not second_on:
                        self.assertTrue(independent(u, v), (first, second, pin))

    def test_random_errors_up_to_four(self):
        rng = random.Random(6)
        for _ in range(6000):
            count = rng.randrange(1, 5)
            positions = rng.sample(range(72), count)
            error = add_error([0] * 72, positions, [rng.randrange(1, 256) for _ in positions])
            pins = {p // 2 for p in positions}
            expected = list(pins) if len(pins) == 1 else []
            self.assertEqual(model.fired_pins(model.syndromes(error)), expected, positions)

    def test_each_checker_equation_counts(self):
        # an offset seen by equation j alone must still be rejected
        rng = random.Random(12)
        for pin in range(model.NUM_PINS):
            s1, s2 = model.pin_coefficients(pin)
            base = model.syndromes(add_error([0] * 72, [2 * pin, 2 * pin + 1],
                                             [rng.randrange(1, 256), rng.randrange(1, 256)]))
            self.assertTrue(model.pin_check(base, pin))
            for j in range(6):
                offset = [0, 0]
                for k in range(6):
                    offset.append(model.gf_mul(s1, offset[k + 1]) ^ model.gf_mul(s2, offset[k])
                                  ^ (1 if k == j else 0))
                syndromes = [a ^ b for a, b in zip(base, offset)]
                self.assertEqual(model.pin_residuals(syndromes, pin),
                                 [1 if k == j else 0 for k in range(6)])
                self.assertFalse(model.pin_check(syndromes, pin), (pin, j))
                self.assertNotEqual(model.classify(syndromes).status, model.STATUS_PIN)

    def test_no_two_checkers_together(self):
        # two pins firing on nonzero syndromes would need a codeword of weight 4
        for first in range(model.NUM_PINS):
            for second in range(first + 1, model.NUM_PINS):
                columns = [unit_syndromes(p) for p in
                           (2 * first, 2 * first + 1, 2 * second, 2 * second + 1)]
                self.assertEqual(rank(columns), 4, (first, second))
        rng = random.Random(7)
        for _ in range(20000):
            syndromes = [rng.randrange(256) for _ in range(8)]
            if any(syndromes):
                self.assertLessEqual(len(model.fired_pins(syndromes)), 1)


class SlowPathTest(unittest.TestCase):

    def test_two_to_four_symbols(self):
        rng = random.Random(8)
        for _ in range(3000):
            sent = model.encode(random_data(rng))
            count = rng.randrange(2, 5)
            positions = rng.sample(range(72), count)
            received = add_error(sent, positions, [rng.randrange(1, 256) for _ in positions])
            decision, released = model.decode(received)
            one_pin = len({p // 2 for p in positions}) == 1
            expected = model.STATUS_PIN if one_pin else model.STATUS_SYMBOL
            self.assertEqual(decision.status, expected, positions)
            self.assertEqual(released, sent, positions)
            if not one_pin:
                self.assertEqual(sorted(p for p, _ in decision.corrections), sorted(positions))

    def test_engine_alone(self):
        rng = random.Random(9)
        for _ in range(1500):
            count = rng.randrange(1, 5)
            positions = sorted(rng.sample(range(72), count))
            values = [rng.randrange(1, 256) for _ in positions]
            syndromes = model.syndromes(add_error([0] * 72, positions, values))
            result = model.slow_path(syndromes)
            self.assertEqual(result.status, model.STATUS_SYMBOL)
            self.assertEqual((result.length, result.degree), (count, count))
            self.assertEqual((result.positions, result.values), (positions, values))

    def test_extreme_positions(self):
        for positions in ([0], [71], [0, 71], [0, 1, 70, 71], [63, 64], [60, 61, 62, 63]):
            values = [0xFF] * len(positions)
            result = model.slow_path(model.syndromes(add_error([0] * 72, positions, values)))
            self.assertEqual((result.status, result.positions, result.values),
                             (model.STATUS_SYMBOL, positions, values))

    def test_five_to_eight_symbols(self):
        rng = random.Random(10)
        statuses = {}
        for _ in range(3000):
            sent = model.encode(random_data(rng))
            count = rng.randrange(5, 9)
            positions = rng.sample(range(72), count)
            received = add_error(sent, positions, [rng.randrange(1, 256) for _ in positions])
            decision, released = model.decode(received)
            statuses[decision.status] = statuses.get(decision.status, 0) + 1
            self.assertNotEqual(decision.status, model.STATUS_CLEAN)
            if decision.status == model.STATUS_UNCORRECTABLE:
                self.assertEqual(released, received)
            else:
                # a claimed correction must at least be a codeword
                self.assertEqual(model.syndromes(released), [0] * 8, positions)
                self.assertNotEqual(released, sent)
        self.assertGreater(statuses.get(model.STATUS_UNCORRECTABLE, 0), 2900)

    def test_length_five_locator_of_degree_four(self):
        syndromes = [0x01, 0x00, 0xCE, 0x7D, 0xB1, 0xAD, 0xA3, 0x19]
        self.assertEqual(model.fired_pins(syndromes), [])
        locator, length = model.berlekamp_massey(syndromes)
        self.assertEqual(length, 5)
        self.assertEqual(locator, [0x01, 0xB8, 0xCE, 0x00, 0x77])
        self.assertEqual(model.chien_search(locator), [47, 56, 67, 71])
        self.assertEqual(model.slow_path(syndromes).status, model.STATUS_UNCORRECTABLE)
        self.assertEqual(model.classify(syndromes).status, model.STATUS_UNCORRECTABLE)

        # a real four-error word with this locator
        needed = (model.gf_mul(0xB8, syndromes[3]) ^ model.gf_mul(0xCE, syndromes[2])
                  ^ model.gf_mul(0x77, syndromes[0]))
        self.assertEqual(needed, 0xC6)
        error = add_error([0] * 72, gen_vectors.L5_POSITIONS, gen_vectors.L5_VALUES)
        real = model.syndromes(error)
        self.assertEqual(real[:5], syndromes[:4] + [0xC6])
        result = model.slow_path(real)
        self.assertEqual((result.status, result.length), (model.STATUS_SYMBOL, 4))
        self.assertEqual(model.berlekamp_massey(real)[0], locator)

    def test_five_errors_on_their_own_locator(self):
        positions = gen_vectors.FIVE_POSITIONS
        error = add_error([0] * 72, positions, gen_vectors.FIVE_VALUES)
        self.assertTrue(all(gen_vectors.FIVE_VALUES))
        self.assertEqual(model.syndromes(error), gen_vectors.FIVE_SYNDROMES)
        locator, length = model.berlekamp_massey(gen_vectors.FIVE_SYNDROMES)
        self.assertEqual((length, len(locator) - 1), (5, 5))
        self.assertEqual(model.chien_search(locator), positions)
        sent = model.encode(random_data(random.Random(13)))
        received = [a ^ b for a, b in zip(sent, error)]
        decision, released = model.decode(received)
        self.assertEqual(decision.status, model.STATUS_UNCORRECTABLE)
        self.assertEqual(released, received)

    def test_degree_never_above_length(self):
        rng = random.Random(14)
        for _ in range(3000):
            syndromes = [rng.randrange(256) for _ in range(8)]
            locator, length = model.berlekamp_massey(syndromes)
            self.assertLessEqual(len(locator) - 1, length)
            self.assertEqual(locator[0], 1)

    def test_degree_below_length(self):
        result = model.slow_path([0x01] + [0x00] * 7)
        self.assertEqual((result.status, result.length, result.degree),
                         (model.STATUS_UNCORRECTABLE, 1, 0))

    def test_roots_outside_the_code(self):
        rng = random.Random(11)
        for count in range(1, 5):
            for _ in range(50):
                exponents = rng.sample(range(72, 255), count)
                syndromes = gen_vectors.virtual_syndromes(
                    exponents, [rng.randrange(1, 256) for _ in exponents])
                result = model.slow_path(syndromes)
                self.assertEqual((result.length, result.degree), (count, count))
                self.assertEqual(result.positions, [])
                self.assertEqual(result.status, model.STATUS_UNCORRECTABLE)


class ReleaseTest(unittest.TestCase):

    def test_fast_reads_in_order(self):
        arrivals = [Arrival(cycle, cycle, cycle % 2, None) for cycle in range(300)]
        trace = model.release_trace(arrivals)
        self.assertEqual([r.tag for r in trace.releases], list(range(300)))
        self.assertEqual(trace.dropped, [])
        self.assertEqual(trace.credits_returned, 300)
        self.assertEqual(trace.credits_available, 128)
        self.assertEqual(trace.max_occupancy, 1)

    def test_slow_head_holds_younger_words(self):
        arrivals = [Arrival(0, 0xA00, model.STATUS_SYMBOL, 30),
                    Arrival(1, 0xA01, model.STATUS_CLEAN, None),
                    Arrival(2, 0xA02, model.STATUS_SYMBOL, 5),
                    Arrival(3, 0xA03, model.STATUS_PIN, None)]
        trace = model.release_trace(arrivals)
        self.assertEqual(trace.releases, [Release(30, 0xA00, 2), Release(31, 0xA01, 0),
                                          Release(32, 0xA02, 2), Release(33, 0xA03, 1)])
        self.assertEqual(trace.max_occupancy, 4)
        self.assertEqual(trace.credits_available, 128)

    def test_read_without_credit_is_dropped(self):
        arrivals = [Arrival(0, 0, model.STATUS_UNCORRECTABLE, 200)]
        arrivals += [Arrival(cycle, cycle, model.STATUS_CLEAN, None) for cycle in range(1, 131)]
        arrivals += [Arrival(250, 250, model.STATUS_CLEAN, None)]
        trace = model.release_trace(arrivals)
        self.assertEqual(trace.dropped, [128, 129, 130])
        self.assertEqual(trace.max_occupancy, 128)
        released = [r.tag for r in trace.releases]
        self.assertEqual(released, list(range(128)) + [250])
        self.assertEqual([r.cycle for r in trace.releases[:2]], [200, 201])
        self.assertEqual([tag for _, tag in trace.rereads], [0])
        self.assertEqual(trace.credits_returned, 129)
        self.assertEqual(trace.credits_available, 128)

    def test_returned_credit_covers_next_cycle(self):
        arrivals = [Arrival(cycle, cycle, model.STATUS_SYMBOL, 10) for cycle in range(10)]
        arrivals.append(Arrival(10, 10, model.STATUS_CLEAN, None))
        arrivals.append(Arrival(11, 11, model.STATUS_CLEAN, None))
        trace = model.release_trace(arrivals, credits=10)
        self.assertEqual(trace.dropped, [10])
        self.assertEqual([r.tag for r in trace.releases], list(range(10)) + [11])

    def test_reread_queue_in_order_and_full(self):
        arrivals = [Arrival(cycle, 0x100 + cycle, model.STATUS_UNCORRECTABLE, cycle)
                    for cycle in range(6)]
        arrivals.append(Arrival(6, 0x200, model.STATUS_CLEAN, None))
        trace = model.release_trace(arrivals, reread_ready=lambda cycle: cycle >= 20)
        self.assertEqual([r.tag for r in trace.releases],
                         [0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x200])
        # the fifth uncorrectable word waits for a free slot
        self.assertEqual(trace.releases[4].cycle, 20)
        self.assertEqual(trace.rereads[0], (20, 0x100))
        self.assertEqual([tag for _, tag in trace.rereads],
                         [0x100, 0x101, 0x102, 0x103, 0x104, 0x105])
        self.assertEqual(trace.reread_queued, [])

    def test_reread_never_taken(self):
        arrivals = [Arrival(cycle, cycle, model.STATUS_UNCORRECTABLE, cycle) for cycle in range(6)]
        trace = model.release_trace(arrivals, reread_ready=lambda cycle: False)
        self.assertEqual([r.tag for r in trace.releases], [0, 1, 2, 3])
        self.assertEqual(trace.reread_queued, [0, 1, 2, 3])
        self.assertEqual(trace.pending, [4, 5])
        self.assertEqual(trace.credits_available + len(trace.pending), 128)

    def test_bad_trace(self):
        with self.assertRaises(ValueError):
            model.release_trace([Arrival(0, 1, model.STATUS_SYMBOL, None)])
        with self.assertRaises(ValueError):
            model.release_trace([Arrival(3, 1, 0, None), Arrival(3, 2, 0, None)])


class VectorTest(unittest.TestCase):

    def test_files_match_generator(self):
        total = 0
        for name, text in gen_vectors.render().items():
            path = os.path.join(gen_vectors.CASES, name)
            with open(path) as handle:
                current = handle.read()
            self.assertEqual(current, text, "%s is stale, run model/gen_vectors.py" % name)
            self.assertLess(len(current), 200_000)
            total += len(current)
        self.assertLess(total, 1_000_000)

    def test_pin_rows(self):
        rows = gen_vectors.pin_cases()
        for row in rows:
            fields = row.split()
            self.assertEqual(len(fields), 7)
            sent = model.word_to_symbols(int(fields[0], 16))
            error = model.word_to_symbols(int(fields[1], 16))
            status = int(fields[3], 16)
            received = [a ^ b for a, b in zip(sent, error)]
            self.assertEqual(model.syndromes(sent), [0] * 8)
            self.assertEqual(model.syndromes(received), model.word_to_syndromes(int(fields[2], 16)))
            if status == model.STATUS_PIN:
                pin, e1, e2 = (int(f, 16) for f in fields[4:])
                self.assertEqual(add_error(received, [2 * pin, 2 * pin + 1], [e1, e2]), sent)
            if status == model.STATUS_UNCORRECTABLE:
                self.assertGreaterEqual(sum(1 for value in error if value), 5)
        statuses = {int(row.split()[3], 16) for row in rows}
        self.assertEqual(statuses, {0, 1, 2, 3})

    def test_slow_rows(self):
        rows = gen_vectors.slow_cases()
        for row in rows:
            fields = [int(f, 16) for f in row.split()]
            self.assertEqual(len(fields), 11)
            status, count = fields[1], fields[2]
            error = [0] * 72
            for k in range(count):
                error[fields[3 + 2 * k]] ^= fields[4 + 2 * k]
            if status == model.STATUS_SYMBOL:
                self.assertEqual(model.syndromes_to_word(model.syndromes(error)), fields[0])
            else:
                self.assertEqual(count, 0)


if __name__ == "__main__":
    unittest.main()
