# ============================================================================
# test_rs.py
# Field, encoder and decoder checks
# ============================================================================

import random
import unittest

from model import gf, rs


class FieldTest(unittest.TestCase):

    def test_alpha_generates_the_field(self):
        self.assertEqual(len(set(gf.EXP[:255])), 255)
        self.assertEqual(gf.EXP[8], 0x1D)
        self.assertEqual(gf.EXP[255], 1)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inverse(a)), 1)


class EncoderTest(unittest.TestCase):

    def test_generator_known_answer(self):
        # RS(255,239) generator of ITU-T G.709 Annex A and DVB (ETSI EN 300 421),
        # highest degree first
        published = [1, 59, 13, 104, 189, 68, 209, 30, 8, 163, 65, 41, 229, 98, 50, 36, 59]
        self.assertEqual(list(reversed(rs.GENERATOR)), published)

    def test_generator_roots(self):
        for i in range(16):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, gf.alpha(i)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, gf.alpha(16)), 0)

    def test_zero_message(self):
        self.assertEqual(rs.encode([0] * rs.K), [0] * rs.N)

    def test_last_symbol_gives_generator(self):
        # m(x) = 1: parity is x^16 mod g(x), the generator's lower coefficients
        message = [0] * (rs.K - 1) + [1]
        parity = rs.encode(message)[rs.K:]
        self.assertEqual(parity, list(reversed(rs.GENERATOR[:16])))

    def test_systematic_and_zero_syndromes(self):
        generator = random.Random(1)
        for _ in range(200):
            message = [generator.randrange(256) for _ in range(rs.K)]
            codeword = rs.encode(message)
            self.assertEqual(codeword[:rs.K], message)
            self.assertEqual(rs.syndromes(codeword), [0] * 16)

    def test_first_symbol_is_highest_degree(self):
        codeword = rs.encode([1] + [0] * (rs.K - 1))
        poly = rs.to_poly(codeword)
        self.assertEqual(poly[247], 1)
        self.assertEqual(gf.poly_divmod(poly, rs.GENERATOR)[1], [0])


class DecoderTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(7)

    def corrupt(self, codeword, count):
        received = list(codeword)
        for position in self.random.sample(range(rs.N), count):
            received[position] ^= self.random.randrange(1, 256)
        return received

    def codeword(self):
        return rs.encode([self.random.randrange(256) for _ in range(rs.K)])

    def test_corrects_up_to_eight(self):
        for count in range(9):
            for _ in range(40):
                codeword = self.codeword()
                result = rs.decode(self.corrupt(codeword, count))
                self.assertFalse(result.failed)
                self.assertEqual(result.symbols, codeword)
                self.assertEqual(len(result.errors), count)

    def test_every_position(self):
        codeword = self.codeword()
        for position in range(rs.N):
            received = list(codeword)
            received[position] ^= 0x5A
            result = rs.decode(received)
            self.assertEqual(result.errors, [(position, 0x5A)])

    def test_beyond_capacity_fails_or_lands_on_a_codeword(self):
        failed = 0
        for count in (9, 10, 12, 16, 40):
            for _ in range(40):
                codeword = self.codeword()
                received = self.corrupt(codeword, count)
                result = rs.decode(received)
                if result.failed:
                    failed += 1
                    self.assertEqual(result.symbols, received)
                else:
                    self.assertEqual(rs.syndromes(result.symbols), [0] * 16)
                    distance = sum(a != b for a, b in zip(result.symbols, received))
                    self.assertLessEqual(distance, rs.T)
        self.assertGreater(failed, 190)

    def test_shortened_positions_are_uncorrectable(self):
        # received word whose syndromes are those of one error at degree 248..254,
        # a position removed by shortening: the search finds the root outside
        codeword = self.codeword()
        for degree in range(rs.N, 255):
            _, folded = gf.poly_divmod([0] * degree + [0x33], rs.GENERATOR)
            poly = gf.poly_add(rs.to_poly(codeword), folded)
            received = rs.from_poly(poly)
            self.assertTrue(rs.decode(received).failed, "degree %d" % degree)



class CorrectionLimitTest(unittest.TestCase):

    def setUp(self):
        self.random = random.Random(11)

    def codeword(self):
        return rs.encode([self.random.randrange(256) for _ in range(rs.K)])

    def corrupt(self, word, positions):
        received = list(word)
        for position in positions:
            received[position] ^= self.random.randrange(1, 256)
        return received

    def test_seven_errors_corrected(self):
        for _ in range(20):
            codeword = self.codeword()
            result = rs.decode(self.corrupt(codeword, self.random.sample(range(rs.N), 7)), limit=True)
            self.assertFalse(result.failed)
            self.assertEqual(result.symbols, codeword)
            self.assertEqual(len(result.errors), 7)

    def test_eight_errors_flagged(self):
        for _ in range(20):
            codeword = self.codeword()
            received = self.corrupt(codeword, self.random.sample(range(rs.N), 8))
            self.assertEqual(rs.decode(received).symbols, codeword)
            result = rs.decode(received, limit=True)
            self.assertTrue(result.failed)
            self.assertEqual(result.symbols, received)
            self.assertEqual(result.errors, [])

    def test_false_codeword_flagged(self):
        # nine symbols of a weight-17 codeword: eight away from another codeword
        for _ in range(20):
            codeword = self.codeword()
            message = [0] * rs.K
            message[self.random.randrange(rs.K)] = self.random.randrange(1, 256)
            other = rs.encode(message)
            support = [n for n in range(rs.N) if other[n]]
            self.assertEqual(len(support), 17)
            kept = self.random.sample(support, 9)
            received = list(codeword)
            for n in kept:
                received[n] ^= other[n]
            wrong = [a ^ b for a, b in zip(codeword, other)]
            result = rs.decode(received)
            self.assertFalse(result.failed)
            self.assertEqual(result.symbols, wrong)
            self.assertEqual(len(result.errors), 8)
            self.assertTrue(rs.decode(received, limit=True).failed)

    def test_degree_eight_failure_counted_once(self):
        # seven errors and an eighth beyond the shortened length fail either way
        codeword = self.codeword()
        received = self.corrupt(codeword, self.random.sample(range(rs.N), 7))
        _, folded = gf.poly_divmod([0] * 250 + [0x47], rs.GENERATOR)
        received = rs.from_poly(gf.poly_add(rs.to_poly(received), folded))
        for limit in (False, True):
            result = rs.decode(received, limit=limit)
            self.assertTrue(result.failed)
            self.assertEqual(result.symbols, received)


if __name__ == "__main__":
    unittest.main()
