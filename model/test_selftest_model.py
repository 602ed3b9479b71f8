# Memory self-test model checks

import json
import os
import unittest

import selftest_model as s

SCHEDULE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "derivative", "sfc_mbist",
                        "schedule.json")
ONES = -1


def failure(status):
    return (status.memory, status.address, status.element, status.background)


class Schedule(unittest.TestCase):
    def test_step_lengths(self):
        print("schedule: step lengths and run length")
        self.assertEqual([s.step_cycles(step) for step in range(10)], [6400] * 4 + [5120] * 6)
        for step in range(10):
            self.assertEqual(sum(1 for _ in s.step_operations(step)), s.step_cycles(step))
        self.assertEqual(s.operation_count(), 56320)
        self.assertEqual(s.run_length(), 56323)

    def test_one_access_per_macro_and_edge(self):
        print("schedule: at most one access of a macro on any edge")
        seen = set()
        last_edge = 0
        for edge, memory, _, _ in s.access_edges():
            self.assertNotIn((edge, memory), seen)
            seen.add((edge, memory))
            last_edge = max(last_edge, edge)
        self.assertEqual(last_edge, s.operation_count() + 1)

    def test_every_word_of_every_macro(self):
        print("schedule: every macro tested in exactly one step, every word read")
        steps = [memory for memories in s.STEPS for memory in memories]
        self.assertEqual(sorted(steps), list(range(22)))
        reads = {}
        for _, memory, kind, address in s.access_edges():
            if kind == s.READ:
                reads.setdefault(memory, set()).add(address)
        for memory in range(22):
            self.assertEqual(reads[memory], set(range(s.shape(memory)[0])))

    def test_energy_per_access(self):
        print(f"power: {s.BAND_ENERGY_PJ:.2f} pJ per band access, {s.DELAY_ENERGY_PJ:.2f} pJ per delay access")
        self.assertAlmostEqual(s.BAND_ENERGY_PJ, 5.647, places=3)
        self.assertAlmostEqual(s.DELAY_ENERGY_PJ, 20.0)
        self.assertAlmostEqual(s.POWER_LIMIT_MW, 39.0)

    def test_power_of_every_step(self):
        for step in range(10):
            total = sum(s.macro_power(step).values())
            print(f"power: step {step + 1} {total:.2f} mW")
            self.assertLessEqual(total, s.POWER_LIMIT_MW)

    def test_schedule_file(self):
        print("schedule: derivative/sfc_mbist/schedule.json against the model")
        with open(SCHEDULE) as file:
            schedule = json.load(file)
        self.assertEqual(schedule["run_cycles"], s.run_length())
        self.assertEqual(len(schedule["steps"]), len(s.STEPS))
        for step, entry in enumerate(schedule["steps"]):
            self.assertEqual(entry["step"], step + 1)
            self.assertEqual(entry["cycles"], s.step_cycles(step))
            self.assertEqual(entry["memories"], list(s.STEPS[step]))
            power = s.macro_power(step)
            self.assertEqual(set(entry["macro_mw"]), set(power))
            for name, milliwatts in power.items():
                self.assertAlmostEqual(entry["macro_mw"][name], milliwatts, places=3)
            self.assertLessEqual(entry["total_mw"], schedule["limit_mw"])


class Macros(unittest.TestCase):
    def test_register_file_read_and_write_of_one_word(self):
        print("macros: a read and a write of one band word on one edge give an unknown word")
        macro = s.RegisterFile(s.Array(0, (), 0))
        macro.clock(read_address=5, write=(5, 1))
        self.assertIsNone(macro.output)
        macro.clock(read_address=5)
        self.assertEqual(macro.output, 1)

    def test_read_decoder_fault_makes_two_words_one(self):
        # A read of word 41 on the edge that writes word 40 hits one word when the read
        # decoder takes 41 to 40, which is why the schedule never reads and writes a macro
        # on one edge.
        print("macros: a read decoder fault turns a read of 41 and a write of 40 into one word")
        macro = s.RegisterFile(s.Array(0, [s.Decoder(0, 41, 40, "read")], 0))
        macro.clock(read_address=41, write=(40, 7))
        self.assertIsNone(macro.output)

    def test_ram_holds_its_output_over_a_write(self):
        print("macros: the delay macro keeps its read word over a write")
        macro = s.SinglePortRam(s.Array(16, (), 0))
        macro.clock(write=(3, 9))
        macro.clock(read_address=3)
        macro.clock(write=(3, 4))
        self.assertEqual(macro.output, 9)
        with self.assertRaises(ValueError):
            macro.clock(read_address=3, write=(4, 1))

    def test_delay_decoder_serves_reads_and_writes(self):
        with self.assertRaises(ValueError):
            s.Array(18, [s.Decoder(18, 1, 2, "read")], 0)


class Runs(unittest.TestCase):
    def check(self, name, faults, expected, initial=0):
        status = s.run(faults, initial)
        print(f"run: {name}: pass {status.passed}, memory {status.memory}, address {status.address}, "
              f"element {status.element}, background {status.background}, {status.length} cycles")
        self.assertEqual(status.length, 56323)
        self.assertFalse(status.passed)
        self.assertEqual(failure(status), expected)
        return status

    def test_fault_free(self):
        for initial in (0, ONES):
            status = s.run((), initial)
            print(f"run: fault-free from {'ones' if initial else 'zeros'}: pass {status.passed}, "
                  f"{status.length} cycles")
            self.assertTrue(status.passed)
            self.assertEqual(status.length, 56323)
            self.assertEqual(s.status_word(status), 0x6)

    # Stuck-at. Solid background, D = 0. A cell stuck at 1 fails the first read of D in
    # element 1. A cell stuck at 0 keeps the ~D that element 1 writes from landing, so the
    # read of ~D in element 2 fails. Neither depends on the start contents.

    def test_band_stuck_at_one(self):
        status = self.check("band stuck-at 1", [s.StuckAt(9, 37, 21, 1)], (9, 37, 1, 0))
        self.assertEqual(s.status_word(status), 0x01_25_09_02)

    def test_band_stuck_at_zero(self):
        self.check("band stuck-at 0", [s.StuckAt(6, 100, 63, 0)], (6, 100, 2, 0), initial=ONES)

    def test_delay_stuck_at_one(self):
        self.check("delay stuck-at 1", [s.StuckAt(19, 200, 127, 1)], (19, 200, 1, 0))

    def test_delay_stuck_at_zero(self):
        self.check("delay stuck-at 0", [s.StuckAt(16, 0, 0, 0)], (16, 0, 2, 0))

    # Transition. A cell that cannot rise takes the 0 of element 0 from either start, misses
    # the 1 of element 1 and fails the read of ~D in element 2. A cell that cannot fall
    # depends on the start: from 0 it rises in element 1, stays 1 through the write of D in
    # element 2 and fails the read of D in element 3; from 1 it never takes the 0 of
    # element 0 and fails the first read in element 1.

    def test_band_rising_transition(self):
        self.check("band rising transition from zeros", [s.Transition(3, 5, 7, True)], (3, 5, 2, 0))
        self.check("band rising transition from ones", [s.Transition(3, 5, 7, True)], (3, 5, 2, 0),
                   initial=ONES)

    def test_delay_falling_transition(self):
        self.check("delay falling transition from zeros", [s.Transition(21, 17, 64, False)], (21, 17, 3, 0))
        self.check("delay falling transition from ones", [s.Transition(21, 17, 64, False)], (21, 17, 1, 0),
                   initial=ONES)

    # Decoders. Band read decoder of 40 selecting word 41: elements 1 and 2 reach 40 before
    # 41 and read 41's old value, which is still the one expected at 40. Element 3 runs down,
    # so 41 holds ~D when 40 is read for D: element 3, address 40.

    def test_band_read_decoder_adjacent_up(self):
        self.check("band read decoder 40 to 41", [s.Decoder(12, 40, 41, "read")], (12, 40, 3, 0))

    # Band read decoder of 41 selecting word 40: element 1 has already written ~D to 40 when
    # it reads 41 for D: element 1, address 41.

    def test_band_read_decoder_adjacent_down(self):
        self.check("band read decoder 41 to 40", [s.Decoder(1, 41, 40, "read")], (1, 41, 1, 0))

    # Band read decoder of 3 selecting word 120 behaves as the adjacent case above it.

    def test_band_read_decoder_distant(self):
        self.check("band read decoder 3 to 120", [s.Decoder(7, 3, 120, "read")], (7, 3, 3, 0))

    # Band write decoder of 64 selecting word 65, from zeros: element 1 writes its ~D for 64
    # into 65, and then reads 65 for D: element 1, address 65.

    def test_band_write_decoder_adjacent(self):
        self.check("band write decoder 64 to 65", [s.Decoder(14, 64, 65, "write")], (14, 65, 1, 0))

    # Delay decoder of 128 selecting word 129 for both: the ~D that element 1 writes at 128
    # lands in 129 and is read there for D: element 1, address 129.

    def test_delay_decoder_adjacent(self):
        self.check("delay decoder 128 to 129", [s.Decoder(20, 128, 129, "both")], (20, 129, 1, 0))

    # Delay decoder of 250 selecting word 10: element 1 wrote ~D to word 10 long before it
    # reads address 250 for D: element 1, address 250.

    def test_delay_decoder_distant(self):
        self.check("delay decoder 250 to 10", [s.Decoder(17, 250, 10, "both")], (17, 250, 1, 0))

    # Coupling. Band: the rise of bit 5 of word 20 in element 1 inverts bit 5 of word 21,
    # which element 1 reads for D next: element 1, address 21. Delay: the rise of bit 100 of
    # word 77 in element 1 inverts bit 100 of word 76, which element 1 has just set to ~D,
    # so element 2 reads D there: element 2, address 76.

    def test_band_write_flips_next_word(self):
        self.check("band write flips its neighbour above",
                   [s.Coupling(10, 20, 5, 21, 5, "rising")], (10, 21, 1, 0))

    def test_delay_write_flips_previous_word(self):
        self.check("delay write flips its neighbour below",
                   [s.Coupling(18, 77, 100, 76, 100, "rising")], (18, 76, 2, 0))

    # Every write to band word 0 inverts bit 6 beside the written bit 5, so element 0 leaves
    # a 1 there and element 1 reads it: element 1, address 0.

    def test_band_write_flips_next_bit(self):
        self.check("band write flips the next bit", [s.Coupling(0, 0, 5, 0, 6, "write")], (0, 0, 1, 0))

    # Memory 5 and memory 13 run in step 2 and fail on the same compare, and the lower
    # number is kept. Memory 2 runs in step 3, long before memory 20 in step 9.

    def test_first_failure_wins(self):
        self.check("same compare in two banks",
                   [s.StuckAt(13, 5, 0, 1), s.StuckAt(5, 5, 0, 1)], (5, 5, 1, 0))
        self.check("band step before delay step",
                   [s.StuckAt(20, 0, 0, 1), s.StuckAt(2, 127, 40, 0)], (2, 127, 2, 0))


class StatusWord(unittest.TestCase):
    def test_status_word(self):
        print("status: SELFTEST_STATUS encoding")
        status = s.Status(False, 21, 255, 5, 1, 56323)
        self.assertEqual(s.status_word(status), 0x15_FF_15_02)
        self.assertEqual(s.status_word(s.Status(True, None, None, None, None, 56323)), 0x6)


if __name__ == "__main__":
    unittest.main(verbosity=2)
