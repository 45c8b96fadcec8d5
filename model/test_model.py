# =============================================================================
# test_model.py    hand-computed checks of the reference model
# =============================================================================

import random
import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dwelltrack_model as dm  # noqa: E402

L = 32
PATTERN = 0x9C3A_61F0_2B5D_E847
BEAM = 5
SYNC = 400
SLOT_START = SYNC + 200
PREDICTION = 4 * SLOT_START


# =============================================================================
# Helpers
# =============================================================================


def place_header(beats, start, amplitude=100, pattern=PATTERN, length=L):
    # Odd chain only, real samples, zeros around it: every product is
    # +-(amplitude^2) and the correlation peak is exact.
    value = amplitude
    beats.set_sample(start - 1, value, 0)
    for m in range(1, length + 1):
        if (pattern >> (length - m)) & 1:
            value = -value
        beats.set_sample(start - 1 + 2 * m, value, 0)


def one_dwell(header_offsets, offset=0, loop=None, length=L):
    beats = dm.Beats(800)
    for offset_from_prediction in header_offsets:
        place_header(beats, PREDICTION + offset + offset_from_prediction, length=length)
    beats.sync[SYNC] = True
    write = dm.OP_WRITE
    ops = [
        dm.Op(0, write, dm.PATTERN_BASE + 2 * BEAM, PATTERN & 0xFFFFFFFF),
        dm.Op(0, write, dm.PATTERN_BASE + 2 * BEAM + 1, PATTERN >> 32),
        dm.Op(0, write, dm.POWER_BASE + BEAM, 20000),
        dm.Op(0, write, dm.TIMING_BASE + BEAM, offset & 0xFFFF),
        dm.Op(0, write, dm.PLAN_BASE, dm.plan_word(200)),
        dm.Op(0, write, dm.PLAN_BASE + 1, dm.plan_word(64, True, 2, BEAM, frame_end=True)),
        dm.Op(0, write, dm.ADDR_CTRL, dm.CTRL_SWAP),
    ]
    if loop is not None:
        ops.insert(0, dm.Op(0, write, dm.ADDR_LOOP, loop))
    ops += [dm.Op(700, dm.OP_READ, dm.ADDR_STATUS), dm.Op(760, dm.OP_END)]
    model = dm.Model(beats, ops, length).run()
    return model


def spec_products(samples):
    products = {}
    for n in samples:
        if n - 2 in samples:
            xi, xq = samples[n]
            pi, pq = samples[n - 2]
            products[n] = ((xi * pi + xq * pq + 64) >> 7, (xq * pi - xi * pq + 64) >> 7)
    return products


# =============================================================================
# Datapath arithmetic
# =============================================================================


class Arithmetic(unittest.TestCase):
    def test_product_rounding(self):
        self.assertEqual(dm.differential_product((8, 0), (8, 0)), (1, 0))
        self.assertEqual(dm.differential_product((-8, 0), (8, 0)), (0, 0))
        self.assertEqual(dm.differential_product((1, 0), (63, 0)), (0, 0))
        self.assertEqual(dm.differential_product((-5, 0), (13, 0)), (-1, 0))
        self.assertEqual(dm.differential_product((100, 0), (100, 0)), (78, 0))
        self.assertEqual(dm.differential_product((-100, 0), (100, 0)), (-78, 0))
        self.assertEqual(dm.differential_product((0, 10), (10, 0)), (0, 1))

    def test_product_range(self):
        self.assertEqual(dm.differential_product((-128, -128), (-128, -128)), (256, 0))
        self.assertEqual(dm.differential_product((127, 127), (-128, -128))[0], -254)

    def test_sample_power(self):
        self.assertEqual(dm.sample_power((-128, -128)), 2048)
        self.assertEqual(dm.sample_power((100, 0)), 625)
        self.assertEqual(dm.sample_power((3, 3)), 1)

    def test_correlation_matches_formula(self):
        rng = random.Random(7)
        first = 1000
        window = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2 * L + 129)]
        samples = {first + i: value for i, value in enumerate(window)}
        products = spec_products(samples)
        pattern = rng.getrandbits(64)
        magnitudes = dm.correlation_magnitudes(window, pattern, L, 129)
        for position in (0, 1, 64, 127, 128):
            n = first + 2 * L + position
            real = sum(-products[n - 2 * k][0] if (pattern >> k) & 1 else products[n - 2 * k][0]
                       for k in range(L))
            imag = sum(-products[n - 2 * k][1] if (pattern >> k) & 1 else products[n - 2 * k][1]
                       for k in range(L))
            self.assertEqual(magnitudes[position], real * real + imag * imag)

    def test_tie_goes_to_earliest(self):
        self.assertEqual(dm.earliest_peak([3, 9, 2, 9, 9]), 1)

    def test_loop_update(self):
        phi, rho = dm.loop_update(0, 0, 5, 1, 4)
        self.assertEqual((phi, rho), (720, 1280))
        phi, rho = dm.loop_update(phi, rho, -3, 1, 4)
        self.assertEqual((phi, rho), (368, 512))
        phi, rho = dm.loop_update(0, 0x7FFF00, 64, 0, 0)
        self.assertEqual(rho, 0x7FFF00 + (64 << 12) - (1 << 24))
        self.assertEqual(phi, (64 << 8) + (rho >> 4))

    def test_phase_rounding(self):
        self.assertEqual(dm.phase_samples(368), 1)
        self.assertEqual(dm.phase_samples(127), 0)
        self.assertEqual(dm.phase_samples(128), 1)
        self.assertEqual(dm.phase_samples(-128), 0)
        self.assertEqual(dm.phase_samples(-129), -1)

    def test_classes_and_statistics(self):
        self.assertEqual(dm.measured_class(False, 10, 10), 0)
        self.assertEqual(dm.measured_class(True, 49, 100), 1)
        self.assertEqual(dm.measured_class(True, 50, 100), 2)
        self.assertEqual(dm.measured_class(True, 200, 100), 2)
        self.assertEqual(dm.measured_class(True, 201, 100), 3)
        self.assertEqual(dm.power_update(1000, 2000), 1 << 24 | 1062)
        self.assertEqual(dm.power_update(2000, 1000), 1 << 24 | 1937)
        self.assertEqual(dm.power_update(255 << 24 | 5, 5), 255 << 24 | 5)
        self.assertEqual(dm.power_update(0xFFFFFF, 0), 1 << 24 | 0xEFFFFF)


# =============================================================================
# One dwell through the whole block
# =============================================================================


def expected_words(error, header_energy=20000, payload=0, timing=None):
    if timing is None:
        timing = abs(error) > 8
    word0 = 1 << 31 | int(timing) << 28 | 2 << 25 | 2 << 23 | BEAM << 15 | 1 << 6
    return [word0, (error & 0xFFFF) << 16 | (error & 0xFFFF), header_energy, payload]


class OneDwell(unittest.TestCase):
    # Every product is (100 * 100 + 64) >> 7 = 78 and every chain sample has
    # q = 625, so at L = 32 the peak is 32 * 78 = 2496 and E = 32 * 625.
    def check(self, model, error, length=L, **fields):
        self.assertEqual(model.errors, [])
        self.assertEqual(len(model.records), 1)
        dwell = model.dwells[0]
        self.assertEqual(dwell.prediction_bench, PREDICTION + dwell.offset)
        self.assertEqual(dwell.magnitude, (78 * length) ** 2)
        self.assertEqual(dwell.peak_bench, PREDICTION + dwell.offset + error + 2 * length - 1)
        self.assertEqual(model.records[0].words, expected_words(error, **fields))

    def test_header_at_prediction(self):
        self.check(one_dwell([0]), 0)

    def test_header_at_early_edge(self):
        self.check(one_dwell([-64]), -64)

    def test_header_at_late_edge(self):
        self.check(one_dwell([64]), 64)

    def test_header_outside_window(self):
        model = one_dwell([65])
        self.assertFalse(model.dwells[0].detected)
        self.assertEqual(model.records[0].words[0] >> 30, 0b01)

    def test_tie_between_two_headers(self):
        # Both headers peak at 2496^2; the earlier wins and the later one
        # lands in the payload (its reference sample and 32 chain samples).
        self.check(one_dwell([-64, 64]), -64, payload=33 * 625)

    def test_tie_at_length_40(self):
        # At L = 40 the peak is 40 * 78 = 3120, E = 40 * 625 and the later
        # header puts 41 samples into the payload.
        model = one_dwell([-64, 64], length=40)
        self.check(model, -64, length=40, header_energy=25000, payload=41 * 625)
        self.assertEqual(model.dwells[0].magnitude, 3120 * 3120)

    def test_pattern_high_word_used_at_length_40(self):
        # Bits 32 to 39 of the pattern take part only above L = 32.
        flipped = PATTERN ^ 0xFF << 32
        for length, magnitude in ((32, 2496 * 2496), (40, (78 * 24) ** 2)):
            beats = dm.Beats(200)
            place_header(beats, 65, length=length)
            window = [beats.sample(n) for n in range(2 * length + 129)]
            magnitudes = dm.correlation_magnitudes(window, flipped, length, 129)
            self.assertEqual(magnitudes[64], magnitude)

    def test_beam_offset_and_window_samples(self):
        model = one_dwell([3], offset=-20)
        self.check(model, 3, timing=False)
        self.assertEqual(model.records[0].words[1] & 0xFFFF, 3)
        dwell = model.dwells[0]
        self.assertEqual(dwell.window_first, PREDICTION - 20 - 65)
        self.assertEqual(dwell.window_last, PREDICTION - 20 + 3 + 4 * 64 - 1)

    def test_status_after_start(self):
        model = one_dwell([0])
        status = model.op_results[-2].value
        self.assertEqual(status & 0xFF, 0b0001_0111)
        self.assertEqual(status >> 16, 1)
        self.assertEqual([skipped for _, _, skipped, _ in model.takes][:2], [True, False])

    def test_smp_reset_clears_sticky_status(self):
        write = dm.OP_WRITE
        ops = [
            dm.Op(0, write, dm.PLAN_BASE, dm.plan_word(200, frame_end=True)),
            dm.Op(0, write, dm.ADDR_CTRL, dm.CTRL_SWAP),
            dm.Op(300, dm.OP_READ, dm.ADDR_STATUS),
            dm.Op(400, dm.OP_RESET, dm.RESET_SMP, 200),
            dm.Op(500, dm.OP_READ, dm.ADDR_STATUS),
            dm.Op(600, dm.OP_END),
        ]
        model = dm.Model(dm.Beats(700), ops, L).run()
        self.assertEqual(model.errors, [])
        self.assertEqual(model.op_results[2].value, 0b0001_0110)
        self.assertEqual(model.op_results[4].value, 0b0000_0110)

    def test_counter_offset_does_not_matter(self):
        beats = one_dwell([5]).beats
        reference = None
        for offset in (0, dm.COUNTER_MOD - 600, 0x123456):
            latency = dm.Latency(counter_offset=offset)
            ops = one_dwell([5]).ops
            model = dm.Model(beats.copy(), ops, L, latency).run()
            words = [record.words for record in model.records]
            reference = reference or words
            self.assertEqual(words, reference)

    def test_dwell_window_bounds(self):
        # P + 2L + 63 and P + 4 len + 63, in cycles
        model = one_dwell([0])
        self.assertEqual(model.dwell_windows(), [(SLOT_START - dm.LEAD_CYCLES, (PREDICTION + 127) >> 2,
                                                  (PREDICTION + 319) >> 2)])

    def test_smp_reset_cuts_a_dwell_in_its_search(self):
        for cut in (True, False):
            ops = one_dwell([0]).ops
            reset = dm.Op(SLOT_START + 20, dm.OP_RESET, dm.RESET_SMP, 200, cut=cut)
            ops = ops[:-2] + [reset] + ops[-2:]
            model = dm.Model(one_dwell([0]).beats.copy(), ops, L).run()
            self.assertEqual(model.records, [])
            self.assertTrue(model.dwells[0].lost)
            if cut:
                self.assertEqual(model.errors, [])
                self.assertEqual(model.cut_dwells, [model.dwells[0]])
            else:
                self.assertTrue(any("in flight at a clk_smp reset" in error for error in model.errors))

    def test_wrong_expectation_fails(self):
        model = one_dwell([64])
        with self.assertRaises(self.failureException):
            self.check(model, 63)


# =============================================================================
# Violation masks
# =============================================================================


TIMING_MASKED = dm.LOOP_RESET | dm.MASK_TIMING << 24


def flag_of(model):
    return model.op_results[-2].value >> 6 & 1


def with_ops(model, extra):
    """The run of a one-dwell model again, with operations before its STATUS read."""
    ops = model.ops[:-2] + extra + model.ops[-2:]
    return dm.Model(model.beats.copy(), ops, L).run()


class Masks(unittest.TestCase):
    def test_loop_reads_masks_and_zeros(self):
        ops = [dm.Op(0, dm.OP_WRITE, dm.ADDR_LOOP, 0xFFFFFFFF), dm.Op(100, dm.OP_READ, dm.ADDR_LOOP),
               dm.Op(150, dm.OP_READ, dm.ADDR_ID), dm.Op(200, dm.OP_END)]
        model = dm.Model(dm.Beats(300), ops, L).run()
        self.assertEqual(model.op_results[1].value, 0x07FF_0FFF)
        self.assertEqual(model.op_results[2].value, 0x4457_0101)
        self.assertEqual(dm.loop_fields(0x07FF_0FFF)["masks"], 7)
        self.assertEqual(dm.loop_fields(dm.LOOP_RESET)["masks"], 0)

    def test_unmasked_classes(self):
        result = {"illumination": 0, "power": 1, "timing": 1}
        self.assertEqual(dm.unmasked_violations(result, 0), dm.MASK_POWER | dm.MASK_TIMING)
        self.assertEqual(dm.unmasked_violations(result, dm.MASK_POWER), dm.MASK_TIMING)
        self.assertEqual(dm.unmasked_violations(result, dm.MASK_POWER | dm.MASK_TIMING), 0)
        self.assertEqual(dm.unmasked_violations(result, dm.MASK_ILLUMINATION), dm.MASK_POWER | dm.MASK_TIMING)

    def test_illumination_mask(self):
        # A header outside the window is a miss of an illuminated slot.
        for masks, flag in ((0, 1), (dm.MASK_ILLUMINATION, 0), (dm.MASK_POWER | dm.MASK_TIMING, 1)):
            model = one_dwell([65], loop=dm.LOOP_RESET | masks << 24)
            self.assertEqual(model.errors, [])
            self.assertEqual(model.records[0].words[0] >> 28, 0b0100)
            self.assertEqual(flag_of(model), flag)

    def test_timing_mask_keeps_the_record(self):
        for masks, flag in ((0, 1), (dm.MASK_TIMING, 0), (dm.MASK_ILLUMINATION | dm.MASK_POWER, 1)):
            model = one_dwell([20], loop=dm.LOOP_RESET | masks << 24)
            self.check_record(model, 20)
            self.assertEqual(flag_of(model), flag)

    def check_record(self, model, error):
        self.assertEqual(model.errors, [])
        self.assertEqual(model.records[0].words, expected_words(error))

    def test_masks_of_the_last_word_cycle(self):
        # clk_smp takes a LOOP write cfg_effect + smp_effect cycles after it
        # starts, and it is in force from the cycle after, so the first
        # write below is in force in the record's cycle and the second only
        # in the cycle after.
        plain = one_dwell([20])
        record = plain.records[0].cycle
        lead = dm.NOMINAL.cfg_effect + dm.NOMINAL.smp_effect + 1
        for start, flag in ((record - lead, 0), (record - lead + 1, 1)):
            model = with_ops(plain, [dm.Op(start, dm.OP_WRITE, dm.ADDR_LOOP, TIMING_MASKED)])
            self.check_record(model, 20)
            self.assertEqual(model.config.at(record)[1] == TIMING_MASKED, not flag)
            self.assertEqual(flag_of(model), flag)

    def test_clear_in_the_cycle_of_a_violation(self):
        plain = one_dwell([20])
        record = plain.records[0].cycle
        clear = [dm.ADDR_CTRL, dm.CTRL_CLEAR_VIOL]
        for start, flag in ((record - dm.NOMINAL.smp_effect - 1, 1), (record - dm.NOMINAL.smp_effect, 1),
                            (record - dm.NOMINAL.smp_effect + 1, 0)):
            model = with_ops(plain, [dm.Op(start, dm.OP_WRITE, *clear)])
            self.assertEqual(model.errors, [])
            self.assertEqual(model.op_results[-3].effect, start + dm.NOMINAL.smp_effect)
            self.assertEqual(flag_of(model), flag)

    def test_masks_never_clear_the_flag(self):
        plain = one_dwell([20])
        model = with_ops(plain, [dm.Op(plain.records[0].cycle + 10, dm.OP_WRITE, dm.ADDR_LOOP,
                                       dm.LOOP_RESET | 7 << 24)])
        self.assertEqual(model.config.value[1] >> 24, 7)
        self.assertEqual(flag_of(model), 1)

    def test_clk_cfg_reset_leaves_the_masks_of_clk_smp(self):
        ops = [dm.Op(0, dm.OP_WRITE, dm.ADDR_LOOP, TIMING_MASKED),
               dm.Op(100, dm.OP_RESET, dm.RESET_CFG, 200),
               dm.Op(150, dm.OP_READ, dm.ADDR_LOOP),
               dm.Op(200, dm.OP_WRITE, dm.ADDR_THRESH, dm.THRESH_RESET),
               dm.Op(300, dm.OP_END)]
        model = dm.Model(dm.Beats(400), ops, L).run()
        self.assertEqual(model.errors, [])
        self.assertEqual(model.op_results[2].value, dm.LOOP_RESET)
        self.assertEqual(model.config.at(199)[1], TIMING_MASKED)
        self.assertEqual(model.config.value[1], dm.LOOP_RESET)

    def test_clk_smp_reset_restores_the_masks(self):
        ops = [dm.Op(0, dm.OP_WRITE, dm.ADDR_LOOP, TIMING_MASKED),
               dm.Op(100, dm.OP_RESET, dm.RESET_SMP, 200),
               dm.Op(300, dm.OP_END)]
        model = dm.Model(dm.Beats(400), ops, L).run()
        self.assertEqual(model.errors, [])
        self.assertEqual(model.config.value[1], TIMING_MASKED)

    def test_clk_smp_reset_after_clk_cfg_reset_restores_reset_values(self):
        # The restore carries THRESH and LOOP as clk_cfg holds them, so the
        # values loaded before rst_cfg_n are gone after rst_smp_n.
        loaded = (0x0030_0000, TIMING_MASKED)
        ops = [dm.Op(0, dm.OP_WRITE, dm.ADDR_THRESH, loaded[0]),
               dm.Op(0, dm.OP_WRITE, dm.ADDR_LOOP, loaded[1]),
               dm.Op(200, dm.OP_RESET, dm.RESET_CFG, 200),
               dm.Op(300, dm.OP_RESET, dm.RESET_SMP, 200),
               dm.Op(500, dm.OP_END)]
        model = dm.Model(dm.Beats(600), ops, L).run()
        self.assertEqual(model.errors, [])
        self.assertEqual(model.config.at(299), loaded)
        self.assertEqual(model.config.value, (dm.THRESH_RESET, dm.LOOP_RESET))

    def test_reset_in_the_background_meets_a_write(self):
        # The reset starts 100 ns after its operation, while the LOOP write
        # that follows at once is on its way, and the write still lands.
        ops = [dm.Op(100, dm.OP_RESET, dm.RESET_SMP | dm.RESET_BACKGROUND, 200, 100000),
               dm.Op(100, dm.OP_WRITE, dm.ADDR_LOOP, TIMING_MASKED),
               dm.Op(300, dm.OP_END)]
        model = dm.Model(dm.Beats(400), ops, L).run()
        self.assertEqual(model.errors, [])
        self.assertEqual(model.resets[0][0], 108)
        self.assertEqual(model.op_results[1].start, 100)
        self.assertEqual(model.config.value[1], TIMING_MASKED)


# =============================================================================
# Dwell log
# =============================================================================


class Log(unittest.TestCase):
    def fill(self, log, count, spacing):
        records = []
        for index in range(count):
            cycle = spacing * index
            record = dm.Record(index, None, [index, 0, 0, 0], cycle)
            records.append(record)
            log.write(record, cycle)
            for step in range(cycle, cycle + spacing):
                log.step(step, dm.READY_NEVER, 0)
        return records

    def drain(self, log, first, cycles=20000):
        for cycle in range(first, first + cycles):
            log.step(cycle, dm.READY_ALWAYS, 100)

    def test_bank_returned_with_last_record_buffered(self):
        log = dm.DwellLog()
        records = self.fill(log, 1, 100)
        self.assertIs(log.buffer, records[0])
        self.assertEqual(records[0].stage, "buffered")
        self.assertEqual(log.owner, [dm.WRITER, dm.WRITER])

    def test_drops_with_reader_stalled(self):
        # One record waits in the buffer, the next has a bank of its own and
        # a full bank follows, so 130 records are kept.
        log = dm.DwellLog()
        records = self.fill(log, 135, 68)
        self.assertEqual(log.drops, 5)
        self.assertEqual([r.index for r in records if r.status == "dropped"], list(range(130, 135)))
        self.drain(log, 135 * 68)
        self.assertFalse(log.pending())
        delivered = sorted((r for r in records if r.status == "delivered"), key=lambda r: r.delivered)
        self.assertEqual([r.index for r in delivered], list(range(130)))

    def test_dropped_record_sets_no_flag(self):
        # Every slot is monitored and has no header, so every record carries
        # an illumination violation. The stream is held, and the flag is
        # cleared once records are dropped.
        slot = 100
        beats = dm.Beats(14600)
        beats.sync[SYNC] = True
        write = dm.OP_WRITE
        ops = [dm.Op(0, dm.OP_READY, dm.READY_NEVER),
               dm.Op(0, write, dm.PATTERN_BASE + 2 * BEAM, PATTERN & 0xFFFFFFFF),
               dm.Op(0, write, dm.PATTERN_BASE + 2 * BEAM + 1, PATTERN >> 32),
               dm.Op(0, write, dm.POWER_BASE + BEAM, 20000),
               dm.Op(0, write, dm.TIMING_BASE + BEAM, 0)]
        ops += [dm.Op(0, write, dm.PLAN_BASE + index, dm.plan_word(slot, True, 2, BEAM, frame_end=index == 3))
                for index in range(4)]
        ops += [dm.Op(0, write, dm.ADDR_CTRL, dm.CTRL_SWAP),
                dm.Op(0, dm.OP_POLL, dm.ADDR_DROPS, 20000, 1, 0xFFFF),
                dm.Op(0, write, dm.ADDR_CTRL, dm.CTRL_CLEAR_VIOL),
                dm.Op(14300, dm.OP_READ, dm.ADDR_STATUS),
                dm.Op(14350, dm.OP_READ, dm.ADDR_DROPS),
                dm.Op(14400, dm.OP_END)]
        model = dm.Model(beats, ops, L).run()
        self.assertEqual(model.errors, [])
        poll, clear, status, drops = model.op_results[-5:-1]
        dropped = [r for r in model.records if r.status == "dropped"]
        self.assertTrue(all(r.words[0] >> 30 & 1 for r in model.records))
        self.assertEqual(model.viol.at(poll.end), 1)
        self.assertGreaterEqual(len([r for r in dropped if r.cycle > clear.effect]), 5)
        self.assertEqual(status.value >> 6 & 1, 0)
        self.assertEqual(drops.value, len([r for r in dropped if r.cycle <= drops.effect]))

    def test_fab_reset_loses_buffer_and_held_bank(self):
        log = dm.DwellLog()
        records = self.fill(log, 3, 100)
        self.assertEqual([r.stage for r in records], ["buffered", "queued", "queued"])
        self.assertEqual(log.owner.count(dm.READER), 1)
        log.fab_reset()
        self.drain(log, 300)
        self.assertEqual([r.status for r in records], ["lost", "lost", "delivered"])

    def test_smp_reset_keeps_only_the_record_on_the_stream(self):
        log = dm.DwellLog()
        records = self.fill(log, 3, 100)
        log.drops = 7
        log.smp_reset()
        self.assertEqual(log.drops, 0)
        self.drain(log, 300)
        self.assertEqual([r.status for r in records], ["delivered", "lost", "lost"])


# =============================================================================
# Exact cycles of the block
# =============================================================================


class ExactCycles(unittest.TestCase):
    def block_run(self, model):
        return dm.Model(model.beats.copy(), model.ops, L, dm.BLOCK).run()

    def test_record_after_the_payload(self):
        model = self.block_run(one_dwell([20]))
        self.assertEqual(model.errors, [])
        dwell = model.dwells[0]
        self.assertEqual(model.records[0].cycle, dwell.payload_end_bench // 4 + 14)
        self.assertEqual(model.records[0].words, one_dwell([20]).records[0].words)

    def test_record_after_the_search_with_the_payload_in_the_header(self):
        # A slot of L/2 cycles ends its payload at the header's end
        plain = one_dwell([20])
        ops = [op if op.arg != dm.PLAN_BASE + 1 else
               dm.Op(0, dm.OP_WRITE, dm.PLAN_BASE + 1, dm.plan_word(L // 2, True, 2, BEAM, frame_end=True))
               for op in plain.ops]
        model = dm.Model(plain.beats.copy(), ops, L, dm.BLOCK).run()
        self.assertEqual(model.errors, [])
        dwell = model.dwells[0]
        self.assertLessEqual(dwell.payload_end_bench, dwell.peak_bench)
        self.assertEqual(model.records[0].cycle, (dwell.prediction_bench + 2 * L + 63) // 4 + 17)

    def test_flag_rises_the_cycle_after_the_write(self):
        model = self.block_run(one_dwell([65]))
        record = model.records[0]
        self.assertEqual(model.flag_rise(0), (record.cycle + dm.FLAG_LATENCY, record.index))
        self.assertEqual(model.viol.at(record.cycle - 1), 0)
        self.assertEqual(model.viol.at(record.cycle), 1)
        self.assertIsNone(model.flag_rise(record.cycle))

    def test_nominal_sets_keep_their_record_cycles(self):
        # The result latency of the open sets equals search, update and one
        # cycle, which bounded the record before it was a field.
        for latency in (dm.NOMINAL, dm.FAST, dm.SLOW):
            self.assertEqual(latency.result, latency.search + latency.update + 1)


# =============================================================================
# 1,024-slot derivative
# =============================================================================


DEEP = dm.LOOP_RESET | dm.DEPTH_BIT


def deep_ops(monitored=(), loop=DEEP, extra=(), end=None):
    """A plan of slot 0 of 128 cycles and 1,023 slots of 16 in u_plan_b,
    frame_end clear everywhere, and the given slots monitored on beam 5."""
    write = dm.OP_WRITE
    ops = [dm.Op(0, write, dm.ADDR_LOOP, loop),
           dm.Op(0, write, dm.PATTERN_BASE + 2 * BEAM, PATTERN & 0xFFFFFFFF),
           dm.Op(0, write, dm.PATTERN_BASE + 2 * BEAM + 1, PATTERN >> 32),
           dm.Op(0, write, dm.POWER_BASE + BEAM, 20000),
           dm.Op(0, write, dm.TIMING_BASE + BEAM, 0)]
    for slot in range(1024):
        address = dm.PLAN_BASE + slot if slot < 512 else dm.PLAN_HIGH_BASE + slot - 512
        word = dm.plan_word(128 if slot == 0 else (96 if slot in monitored else 16), slot in monitored, 2, BEAM)
        ops.append(dm.Op(0, write, address, word))
    ops.append(dm.Op(0, write, dm.ADDR_CTRL, dm.CTRL_SWAP))
    return ops + list(extra) + [dm.Op(end, dm.OP_END)]


def deep_run(sync, frames, **options):
    beats = dm.Beats(sync[-1] + 400)
    for cycle in sync:
        beats.sync[cycle] = True
    model = dm.Model(beats, deep_ops(end=sync[-1] + 300, **options), L, level=dm.PLAN1024).run()
    return model


FULL_FRAME = 128 + 1023 * 16
HALF_FRAME = 128 + 511 * 16
START = 50000


class Derivative(unittest.TestCase):
    def test_identity_and_loop_bit_27(self):
        ops = [dm.Op(0, dm.OP_WRITE, dm.ADDR_LOOP, 0xFFFFFFFF), dm.Op(100, dm.OP_READ, dm.ADDR_LOOP),
               dm.Op(150, dm.OP_READ, dm.ADDR_ID), dm.Op(200, dm.OP_END)]
        model = dm.Model(dm.Beats(300), ops, L, level=dm.PLAN1024).run()
        self.assertEqual(model.op_results[1].value, 0x0FFF_0FFF)
        self.assertEqual(model.op_results[2].value, 0x4457_0201)
        self.assertEqual(dm.PLAN1024.depth(DEEP), 1024)
        self.assertEqual(dm.PLAN1024.depth(dm.LOOP_RESET), 512)
        self.assertEqual(dm.BASE.depth(DEEP), 512)

    def test_record_word_0_fields(self):
        result = {"detected": 1, "illumination": 0, "power": 0, "timing": 0, "rebased": 0, "expected": 2,
                  "measured": 2, "beam": 0xA5, "slot": 1023, "frame": 37, "error": 0, "deviation": 0,
                  "header_energy": 0, "payload_energy": 0}
        word0 = dm.record_words(result, dm.PLAN1024)[0]
        self.assertEqual(word0 >> 5 & 0x3FF, 1023)
        self.assertEqual(word0 & 0x1F, 5)
        self.assertEqual(word0 >> 15 & 0xFF, 0xA5)
        self.assertEqual(dm.decode_record(dm.record_words(result, dm.PLAN1024), dm.PLAN1024)["slot"], 1023)
        result["slot"] = 511
        word0 = dm.record_words(result)[0]
        self.assertEqual((word0 >> 6 & 0x1FF, word0 & 0x3F), (511, 37))

    def test_high_window(self):
        # PLAN_HIGH reaches slots 512 to 1023 of the shadow on the derivative
        # and is unlisted on the 512-slot levels.
        ops = [dm.Op(0, dm.OP_WRITE, 0x800, 0x1234_0010), dm.Op(0, dm.OP_WRITE, 0x9FF, 0x5678_0020),
               dm.Op(0, dm.OP_WRITE, 0xA00, 0x9ABC_0030), dm.Op(300, dm.OP_READ, 0x800),
               dm.Op(0, dm.OP_READ, 0x9FF), dm.Op(0, dm.OP_READ, 0xA00), dm.Op(600, dm.OP_END)]
        deep = dm.Model(dm.Beats(700), ops, L, level=dm.PLAN1024).run()
        self.assertEqual(deep.errors, [])
        self.assertEqual([r.value for r in deep.op_results[3:6]], [0x1234_0010, 0x5678_0020, 0])
        self.assertEqual(deep.plan[1][512].value, 0x1234_0010)
        self.assertEqual(deep.plan[1][1023].value, 0x5678_0020)
        self.assertTrue(dm.Model.is_local(0x800, True))
        self.assertFalse(dm.Model.is_local(0x800, True, dm.PLAN1024))
        base = dm.Model(dm.Beats(700), ops, L).run()
        self.assertEqual([r.value for r in base.op_results[3:6]], [0, 0, 0])

    def test_slot_1023_ends_the_frame(self):
        model = deep_run([START, START + FULL_FRAME, START + 2 * FULL_FRAME], 2, monitored=(600, 1023))
        self.assertEqual(model.errors, [])
        self.assertEqual([depth for _, depth in model.depths], [1024, 1024, 1024])
        self.assertEqual([d.slot for d in model.dwells], [600, 1023, 600, 1023])
        self.assertEqual([r.words[0] >> 5 & 0x3FF for r in model.records], [600, 1023, 600, 1023])
        self.assertEqual([r.words[0] & 0x1F for r in model.records], [0, 0, 1, 1])

    def test_depth_clear_ends_the_frame_at_slot_511(self):
        model = deep_run([START, START + HALF_FRAME, START + 2 * HALF_FRAME], 2, monitored=(511, 600),
                         loop=dm.LOOP_RESET)
        self.assertEqual(model.errors, [])
        self.assertEqual([d.slot for d in model.dwells], [511, 511])
        self.assertEqual([r.words[0] >> 5 & 0x3FF for r in model.records], [511, 511])

    def test_depth_change_waits_for_the_next_frame(self):
        # Cleared in the middle of a deep frame, then set in the middle of a
        # shallow one
        sync = [START, START + FULL_FRAME, START + FULL_FRAME + HALF_FRAME,
                START + 2 * FULL_FRAME + HALF_FRAME]
        extra = [dm.Op(START + 8000, dm.OP_WRITE, dm.ADDR_LOOP, dm.LOOP_RESET),
                 dm.Op(START + FULL_FRAME + 2000, dm.OP_WRITE, dm.ADDR_LOOP, DEEP)]
        model = deep_run(sync, 3, monitored=(511, 1023), extra=extra)
        self.assertEqual(model.errors, [])
        self.assertEqual([depth for _, depth in model.depths], [1024, 512, 1024, 1024])
        self.assertEqual([(d.frame, d.slot) for d in model.dwells], [(0, 511), (0, 1023), (1, 511), (2, 511),
                                                                     (2, 1023)])

    def test_high_write_waits_for_the_swap(self):
        ops = [dm.Op(0, dm.OP_WRITE, dm.PLAN_BASE, dm.plan_word(200, frame_end=True)),
               dm.Op(0, dm.OP_WRITE, dm.ADDR_CTRL, dm.CTRL_SWAP),
               dm.Op(0, dm.OP_WRITE, dm.PLAN_BASE, dm.plan_word(300, frame_end=True)),
               dm.Op(500, dm.OP_WRITE, dm.ADDR_CTRL, dm.CTRL_SWAP),
               dm.Op(0, dm.OP_WRITE, 0x900, 0x4000_0040),
               dm.Op(1500, dm.OP_END)]
        beats = dm.Beats(1600)
        beats.sync[400] = True
        model = dm.Model(beats, ops, L, level=dm.PLAN1024).run()
        self.assertEqual(model.errors, [])
        swap, write = model.op_results[3:5]
        self.assertEqual(write.effect, min(w for w in model.wraps if w > swap.effect) + 1)
        self.assertEqual(model.plan[1][768].value, 0x4000_0040)
        self.assertIsNone(model.plan[0][768].value)

    def test_restore_carries_the_depth(self):
        # rst_smp_n alone restores LOOP with bit 27; rst_cfg_n alone leaves
        # clk_smp its depth until a THRESH write carries LOOP's reset value.
        ops = [dm.Op(0, dm.OP_WRITE, dm.ADDR_LOOP, DEEP),
               dm.Op(100, dm.OP_RESET, dm.RESET_SMP, 200),
               dm.Op(200, dm.OP_RESET, dm.RESET_CFG, 200),
               dm.Op(300, dm.OP_READ, dm.ADDR_LOOP),
               dm.Op(400, dm.OP_WRITE, dm.ADDR_THRESH, dm.THRESH_RESET),
               dm.Op(500, dm.OP_END)]
        model = dm.Model(dm.Beats(600), ops, L, level=dm.PLAN1024).run()
        self.assertEqual(model.errors, [])
        self.assertEqual(model.config.at(399)[1], DEEP)
        self.assertEqual(model.op_results[3].value, dm.LOOP_RESET)
        self.assertEqual(model.config.value[1], dm.LOOP_RESET)


# =============================================================================
# Frame syncs, late windows and record order of release 1.7
# =============================================================================

OTHER_BEAM = 6
# First sync after the plan is loaded
FIRST_SYNC = 1000


def plan_run(words, syncs, cycles, offsets=(0, 0), headers=(), length=40, latency=dm.NOMINAL):
    beats = dm.Beats(cycles)
    for sync in syncs:
        beats.sync[sync] = True
    for start in headers:
        place_header(beats, start, length=length)
    write = dm.OP_WRITE
    ops = []
    for beam, offset in zip((BEAM, OTHER_BEAM), offsets):
        ops += [dm.Op(0, write, dm.PATTERN_BASE + 2 * beam, PATTERN & 0xFFFFFFFF),
                dm.Op(0, write, dm.PATTERN_BASE + 2 * beam + 1, PATTERN >> 32),
                dm.Op(0, write, dm.POWER_BASE + beam, 20000),
                dm.Op(0, write, dm.TIMING_BASE + beam, offset & 0xFFFF)]
    ops += [dm.Op(0, write, dm.PLAN_BASE + slot, word) for slot, word in enumerate(words)]
    ops += [dm.Op(0, write, dm.ADDR_CTRL, dm.CTRL_SWAP), dm.Op(cycles - 100, dm.OP_END)]
    return dm.Model(beats, ops, length, latency).run()


def written(model):
    return [(d.frame, d.slot) for d in model.dwells if d.record_cycle is not None]


class Rules17(unittest.TestCase):
    def test_on_time_sync_after_the_next_fetch(self):
        # Slot 0 of the next frame is fetched 95 cycles before each sync,
        # which still belongs to the frame that starts at it.
        syncs = [FIRST_SYNC + 300 * k for k in range(6)]
        model = plan_run([dm.plan_word(300, True, 2, BEAM, frame_end=True)], syncs, FIRST_SYNC + 2000)
        self.assertEqual(model.errors, [])
        self.assertEqual([shift for _, shift, *_ in model.realigns], [0] * 5)
        self.assertEqual(written(model), [(frame, 0) for frame in range(1, 6)])
        self.assertEqual([d.start - FIRST_SYNC for d in model.dwells[:5]], [300 * frame for frame in range(1, 6)])

    def test_sync_credited_to_the_frame_before(self):
        # Slot 1 is taken 6 cycles before its own frame starts, so the next
        # frame is fetched before each sync. Frame 0 is skipped by the start
        # rule.
        words = [dm.plan_word(90, True, 2, BEAM), dm.plan_word(1500, True, 2, BEAM, frame_end=True)]
        syncs = [FIRST_SYNC + 1590 * k for k in range(4)]
        model = plan_run(words, syncs, FIRST_SYNC + 6400)
        self.assertEqual(model.errors, [])
        self.assertEqual([shift for _, shift, *_ in model.realigns], [0] * 3)
        self.assertEqual(written(model)[:4], [(frame, slot) for frame in (1, 2) for slot in (0, 1)])
        for dwell in model.dwells:
            self.assertEqual(dwell.start - FIRST_SYNC, 1590 * dwell.frame + 90 * dwell.slot)

    def test_frame_before_within_the_window(self):
        # The frame before takes a sync within 16 cycles of its start, the
        # frame of the slot fetched last every other one.
        model = dm.Model(dm.Beats(10), [], L)
        model.origin, model.earlier_origins = 1000, []
        self.assertEqual(model._sync_credit(100)[0], -900)
        self.assertEqual(model._sync_credit(410)[0], -590)
        model.earlier_origins = [400]
        self.assertEqual(model._sync_credit(384)[0], -16)
        self.assertEqual(model._sync_credit(383)[0], -617)
        self.assertEqual(model._sync_credit(416)[0], 16)
        self.assertEqual(model._sync_credit(417)[0], -583)
        self.assertEqual(model._sync_credit(690)[0], -310)
        self.assertEqual(model._sync_credit(990)[0], -10)

    def early_frames(self, early):
        words = [dm.plan_word(100), dm.plan_word(68, True, 2, BEAM), dm.plan_word(300, True, 2, OTHER_BEAM),
                 dm.plan_word(400, frame_end=True)]
        syncs = [FIRST_SYNC, FIRST_SYNC + 868, FIRST_SYNC + 2 * 868 - early]
        return plan_run(words, syncs, FIRST_SYNC + 3600)

    def test_late_window_searched(self):
        model = self.early_frames(16)
        self.assertEqual(model.errors, [])
        late = [d for d in model.dwells if d.frame == 2 and d.slot == 2][0]
        self.assertTrue(1 <= late.late <= dm.LATE_WINDOW_LIMIT)
        self.assertLess(late.gap, dm.MIN_GAP_SAMPLES)
        self.assertIsNotNone(late.record_cycle)
        self.assertEqual(model.drops.value, 0)

    def test_window_held_back_for_a_sync_21_early(self):
        # The slot moved 21 cycles closer is handed 16 closer and searched,
        # but a sync that early is outside the specification.
        model = self.early_frames(21)
        self.assertEqual(len(model.errors), 1)
        self.assertIn("follows dwell", model.errors[0])
        late = [d for d in model.dwells if d.frame == 2 and d.slot == 2][0]
        self.assertTrue(late.held)
        self.assertEqual(late.shift, -dm.SYNC_WINDOW)
        self.assertTrue(1 <= late.late <= dm.LATE_WINDOW_LIMIT)
        self.assertIsNotNone(late.record_cycle)
        self.assertEqual(model.drops.value, 0)

    def test_window_given_up_beyond_32_cycles(self):
        model = self.early_frames(33)
        self.assertEqual(len(model.errors), 1)
        self.assertIn("follows dwell", model.errors[0])
        late = [d for d in model.dwells if d.frame == 2 and d.slot == 2][0]
        self.assertFalse(late.held)
        self.assertTrue(late.given_up)
        self.assertGreater(late.late, dm.LATE_WINDOW_LIMIT)
        self.assertIsNone(late.record_cycle)
        self.assertEqual(model.drops.value, 1)
        # Slot 1 of frame 0 starts 100 cycles after the starting sync, and a
        # slot read at the start after its take gives no record.
        self.assertEqual(written(model)[:6], [(0, 2), (1, 1), (1, 2), (2, 1), (3, 1), (3, 2)])

    def test_spacing_below_the_minimum_without_a_sync(self):
        words = [dm.plan_word(100), dm.plan_word(67, True, 2, BEAM), dm.plan_word(300, True, 2, OTHER_BEAM),
                 dm.plan_word(400, frame_end=True)]
        model = plan_run(words, [FIRST_SYNC, FIRST_SYNC + 867], FIRST_SYNC + 2000)
        self.assertTrue(any("follows dwell" in error for error in model.errors))

    def test_record_waits_for_the_one_before(self):
        # Slot 1's payload ends 200 samples after slot 2's last correlation
        # sample, so slot 2's record is due first and waits.
        words = [dm.plan_word(300), dm.plan_word(200, True, 2, BEAM), dm.plan_word(16, True, 2, OTHER_BEAM),
                 dm.plan_word(500, frame_end=True)]
        prediction = 4 * (FIRST_SYNC + 300) + 100
        model = plan_run(words, [FIRST_SYNC], FIRST_SYNC + 2000, offsets=(100, -100), headers=[prediction + 64])
        self.assertEqual(model.errors, [])
        first, second = model.records[:2]
        self.assertEqual((first.dwell.slot, second.dwell.slot), (1, 2))
        self.assertTrue(first.dwell.detected)
        self.assertEqual(second.cycle, first.cycle + dm.BLOCK.follow)
        self.assertLess(second.dwell.payload_end_bench, first.dwell.payload_end_bench)

    def test_record_write_cycle(self):
        latency = dm.BLOCK
        self.assertEqual(dm.record_write_cycle(4000, 3600, 950, None, latency), 1014)
        self.assertEqual(dm.record_write_cycle(3000, 3600, 900, None, latency), 917)
        self.assertEqual(dm.record_write_cycle(3000, 3600, 900, 912, latency), 921)


# =============================================================================
# Frame syncs in short frames, release 1.8
# =============================================================================


def frame_count(model, cycle):
    return model.status.at(cycle) >> 16


class Rules18(unittest.TestCase):
    def test_credit_among_the_fetched_frames(self):
        # Frames of 40 cycles start at 1000 to 1120, and each sync goes to
        # the one within 16 cycles of it.
        model = dm.Model(dm.Beats(10), [], L)
        model.origin, model.earlier_origins = 1120, [1000, 1040, 1080]
        self.assertEqual(model._sync_credit(984), (-16, 3))
        self.assertEqual(model._sync_credit(1016), (16, 3))
        self.assertEqual(model._sync_credit(1017), (-103, None))
        self.assertEqual(model._sync_credit(1024), (-16, 2))
        self.assertEqual(model._sync_credit(1100), (-20, None))
        self.assertEqual(model._sync_credit(1104), (-16, 0))
        self.assertEqual(model._sync_credit(1136), (16, 0))
        self.assertEqual(model._sync_credit(1137), (17, None))

    def test_frames_of_80_cycles_count_by_one(self):
        # Each on-time sync comes after the fetch of the frame after next.
        syncs = [FIRST_SYNC + 80 * k for k in range(8)]
        model = plan_run([dm.plan_word(80, True, 2, BEAM, frame_end=True)], syncs, FIRST_SYNC + 1200)
        self.assertEqual(model.errors, [])
        self.assertEqual([back for _, back, _ in model.credits], [2] * 7)
        self.assertEqual([shift for _, _, shift in model.credits], [0] * 7)
        self.assertEqual(written(model)[:6], [(frame, 0) for frame in range(2, 8)])

    def test_late_sync_three_frames_back(self):
        # A sync 16 cycles late moves its frame and every later fetched
        # frame, so the frame count keeps one frame to every 40 cycles.
        syncs = [FIRST_SYNC + 40 * k for k in range(5)] + [FIRST_SYNC + 40 * k + 16 for k in range(5, 10)]
        model = plan_run([dm.plan_word(40, frame_end=True)], syncs, FIRST_SYNC + 800)
        self.assertEqual(model.errors, [])
        self.assertEqual([back for _, back, _ in model.credits], [3] * 9)
        self.assertEqual([shift for _, _, shift in model.credits], [0] * 4 + [16] + [0] * 4)
        for frame, sync in enumerate(syncs[1:], 1):
            self.assertEqual(frame_count(model, sync + 4), frame + 3)

    def test_late_sync_four_frames_back(self):
        # With the block's fetch the slot of the fourth frame after a sync's
        # own is fetched 3 len - 95 cycles after that frame's start, so a
        # sync that late or later belongs four frames back.
        latency = replace(dm.NOMINAL, fetch=dm.BLOCK_FETCH)
        for length in (33, 37):
            threshold = 3 * length - 95
            for late, back in ((threshold - 1, 3), (threshold, 4), (16, 4)):
                syncs = ([FIRST_SYNC + length * k for k in range(5)]
                         + [FIRST_SYNC + length * k + late for k in range(5, 10)])
                model = plan_run([dm.plan_word(length, frame_end=True)], syncs, FIRST_SYNC + 800, latency=latency)
                self.assertEqual(model.errors, [])
                credits = [(back, shift) for _, back, shift in model.credits]
                self.assertEqual(credits[4], (back, late), (length, late))
                self.assertEqual(credits[5][0], back, (length, late))
                counts = [frame_count(model, sync + 4) - frame for frame, sync in enumerate(syncs[1:], 1)]
                self.assertEqual(counts[-1], counts[0], (length, late, counts))

    def test_frame_under_the_minimum(self):
        syncs = [FIRST_SYNC + 32 * k for k in range(4)]
        model = plan_run([dm.plan_word(16), dm.plan_word(16, frame_end=True)], syncs, FIRST_SYNC + 400)
        self.assertTrue(any("frame of 32 cycles" in error for error in model.errors))
        syncs = [FIRST_SYNC + 33 * k for k in range(4)]
        model = plan_run([dm.plan_word(16), dm.plan_word(17, frame_end=True)], syncs, FIRST_SYNC + 400)
        self.assertEqual(model.errors, [])



# =============================================================================
# Handed starts and four contexts, release 1.9
# =============================================================================


def early_syncs(frame, on_time, early, shift=-dm.SYNC_WINDOW):
    syncs = [FIRST_SYNC]
    for index in range(1, on_time + early):
        syncs.append(syncs[-1] + frame + (shift if index >= on_time else 0))
    return syncs


# Plans and sync offsets of the random spacing check, at L = 40
MIN_SPACING = 68
SPACING_SEED = 19
SPACING_TRIALS = 40
SPACING_FRAMES = 40
SYNC_PATTERNS = ("early", "late", "random", "alternate", "extreme", "runs")


def spacing_plan(rng):
    """A plan whose monitored slots lie at least 68 cycles apart, start to
    start and around the frame wrap: one slot alone, or one to three
    monitored slots each followed by unmonitored ones."""
    if rng.random() < 0.35:
        return [dm.plan_word(rng.randint(MIN_SPACING, 100), True, 2, BEAM, frame_end=True)]
    words = []
    for _ in range(rng.choice((1, 1, 2, 3))):
        gap = rng.randint(MIN_SPACING, 100) if rng.random() < 0.8 else rng.randint(MIN_SPACING, 400)
        length = rng.randint(16, gap)
        if gap - length < 16:
            length = gap
        words.append(dm.plan_word(length, True, 2, BEAM))
        rest = gap - length
        while rest:
            filler = rest if rest < 32 or rng.random() < 0.5 else rng.randint(16, rest - 16)
            words.append(dm.plan_word(filler))
            rest -= filler
    turn = rng.randrange(len(words))
    words = words[turn:] + words[:turn]
    words[-1] |= 1 << 31
    return words


def sync_offsets(rng, pattern, count):
    reach = dm.SYNC_WINDOW
    if pattern == "early":
        return [-reach] * count
    if pattern == "late":
        return [reach] * count
    if pattern == "random":
        return [rng.randint(-reach, reach) for _ in range(count)]
    if pattern == "alternate":
        return [(-reach, reach)[k % 2] for k in range(count)]
    if pattern == "extreme":
        return [rng.choice((-reach, reach)) for _ in range(count)]
    offsets = []
    while len(offsets) < count:
        offsets += [rng.choice((-reach, 0, reach))] * rng.randint(1, 8)
    return offsets[:count]


class Rules19(unittest.TestCase):
    def test_handed_start(self):
        # The slot handed before starts at 1000 and the slots taken since
        # then last 68 cycles, so the plan puts this slot at 1068.
        model = dm.Model(dm.Beats(10), [], L)
        self.assertEqual(model._handed_start(dm.Slot(0, 0, 1040, 0)), (1040, 0))
        model.handed_start, model.handed_span = 1000, 68
        for start, handed, shift in ((1068, 1068, 0), (1075, 1075, 7), (1052, 1052, -16), (1051, 1052, -16),
                                     (1036, 1052, -16), (1035, 1035, -33), (1000, 1000, -68)):
            self.assertEqual(model._handed_start(dm.Slot(0, 0, start, 0)), (handed, shift), start)
        model.handed_start, model.handed_span = dm.COUNTER_MOD - 10, 68
        self.assertEqual(model._handed_start(dm.Slot(0, 0, 30, 0)), (42, -16))

    def test_two_syncs_between_fetches(self):
        # One-slot frames of 68 cycles with every sync 16 early: every other
        # slot is fetched with two syncs since the fetch before, moved 32
        # cycles closer and handed 16 closer, and the next is 16 closer
        # than that one.
        latency = replace(dm.NOMINAL, fetch=dm.BLOCK_FETCH)
        syncs = early_syncs(68, 8, 12)
        model = plan_run([dm.plan_word(68, True, 2, BEAM, frame_end=True)], syncs, syncs[-1] + 600,
                         latency=latency)
        self.assertEqual(model.errors, [])
        moved = [d for d in model.dwells if syncs[8] < d.fetch_cycle < syncs[-1]]
        self.assertTrue(any(d.held for d in moved))
        self.assertEqual({d.shift for d in moved}, {-dm.SYNC_WINDOW})
        self.assertTrue(all(d.closer and not d.given_up for d in moved))
        starts = [d.start for d in moved]
        self.assertEqual({b - a for a, b in zip(starts, starts[1:])}, {68 - dm.SYNC_WINDOW})
        self.assertEqual(model.drops.value, 0)

    def test_four_contexts(self):
        # Dwells 52 cycles apart at o_b = +256: the fourth slot after a
        # dwell is taken before the dwell's successor is predicted.
        latency = replace(dm.NOMINAL, fetch=dm.BLOCK_FETCH)
        syncs = early_syncs(68, 8, 12)
        words = [dm.plan_word(16), dm.plan_word(52, True, 2, BEAM, frame_end=True)]
        model = plan_run(words, syncs, syncs[-1] + 600, offsets=(256, 0), latency=latency)
        self.assertEqual(model.errors, [])
        self.assertEqual(max(count for _, count in model.context_counts()), dm.TRACKER_CONTEXTS)

    def test_five_contexts(self):
        words = [dm.plan_word(40, True, 2, BEAM, frame_end=True)]
        syncs = [FIRST_SYNC + 40 * k for k in range(12)]
        model = plan_run(words, syncs, FIRST_SYNC + 1000, offsets=(256, 0))
        self.assertTrue(any("5 contexts wait" in error for error in model.errors))

    def test_spacing_with_syncs_within_16(self):
        # Plans with monitored slots at least 68 cycles apart and every sync
        # within 16 cycles of its predicted frame start
        rng = random.Random(SPACING_SEED)
        held = 0
        for trial in range(SPACING_TRIALS):
            words = spacing_plan(rng)
            frame = sum(word & 0xFFFF for word in words)
            offset = rng.randint(-dm.OPERATING_RANGE, dm.OPERATING_RANGE)
            pattern = rng.choice(SYNC_PATTERNS)
            syncs = [FIRST_SYNC]
            for shift in sync_offsets(rng, pattern, SPACING_FRAMES):
                syncs.append(syncs[-1] + frame + shift)
            problems, model = spacing_problems(words, syncs, offset)
            self.assertEqual(problems, [], (trial, pattern, [(word >> 30 & 1, word & 0xFFFF) for word in words]))
            held += sum(d.held for d in model.dwells)
        self.assertGreater(held, 0)

    def test_spacing_check_fails(self):
        # Slots of 60 cycles break the spacing by the plan, and syncs 24
        # cycles early lie outside the window.
        syncs = [FIRST_SYNC + 60 * k for k in range(12)]
        problems, _ = spacing_problems([dm.plan_word(60, True, 2, BEAM, frame_end=True)], syncs, 0)
        self.assertTrue(any("follows dwell" in problem for problem in problems))
        syncs = early_syncs(68, 8, 12, -24)
        problems, _ = spacing_problems([dm.plan_word(68, True, 2, BEAM, frame_end=True)], syncs, 0)
        self.assertTrue(any("given up" in problem for problem in problems))


def spacing_problems(words, syncs, offset):
    """Windows given up, spacing the model finds broken, and pairs of
    monitored slots under 84 cycles apart in the plan with more than two
    syncs between their fetches."""
    latency = replace(dm.NOMINAL, fetch=dm.BLOCK_FETCH)
    model = plan_run(words, syncs, syncs[-1] + 1000, offsets=(offset, 0), latency=latency)
    problems = list(model.errors)
    problems += [f"dwell {d.index} given up" for d in model.dwells if d.given_up]
    for previous, dwell in zip(model.dwells, model.dwells[1:]):
        spacing = (dwell.start - dwell.shift - previous.start) % dm.COUNTER_MOD
        between = [cycle for cycle in model.sync_events if previous.fetch_cycle <= cycle < dwell.fetch_cycle]
        if spacing < 84 and len(between) > 2:
            problems.append(f"syncs at {between} between the fetches of dwells {previous.index} and {dwell.index}")
    return problems, model

if __name__ == "__main__":
    unittest.main()
