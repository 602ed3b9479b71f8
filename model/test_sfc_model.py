# Reference model unit checks

import unittest

import gen_cases as g
import sfc_model as m


def context_registers(model, context, cx=256 * 16, cy=64 * 16, baseline=120 * 16,
                      focal_baseline=1000 * 120, change=4 * 16, edge=2 * 16):
    values = (cx, cy, baseline, baseline, focal_baseline, change, edge)
    for register, value in enumerate(values):
        model.write_register(0, context, register, value & 0xFFFFFFFF)


def run_tile(model, width, rows, context, pixel, start=0, end_flag=True):
    index = start
    for y in range(rows):
        for x in range(width):
            user = m.USER_FIRST if x == 0 and y == 0 else 0
            if end_flag and y == rows - 1 and x == width - 1:
                user |= m.USER_LAST
            model.feed(m.Beat(pixel(x, y), user, int(x == width - 1), context), index)
            index += 1
    return index


def flat(disparity=320, flow_u=0, flow_v=0):
    return lambda x, y: m.pixel_word(disparity, disparity, flow_u, flow_v)


class Reciprocal(unittest.TestCase):
    def test_error_against_exact(self):
        print("reciprocal: every 16-bit disparity against 2**31 / dn")
        worst = 0.0
        for d in range(1, 1 << 16):
            y1, lz = m.reciprocal(d)
            exact = 2.0 ** (31 - lz) / d
            worst = max(worst, abs(y1 - exact))
            self.assertTrue(0 <= lz <= 15)
            self.assertLess(y1, 1 << 17)
        print(f"reciprocal: largest error {worst:.3f} LSB")
        self.assertLessEqual(worst, 3.0)

    def test_scale(self):
        y1, lz = m.reciprocal(16)
        self.assertAlmostEqual(y1 * 2.0 ** (lz - 27), 1.0, places=4)
        y1, lz = m.reciprocal(1)
        self.assertAlmostEqual(y1 * 2.0 ** (lz - 27), 16.0, places=3)

    def test_zero(self):
        self.assertEqual(m.reciprocal(0), (0, 0))

    def test_seed_table(self):
        self.assertEqual(m.seed(0), 65280)
        self.assertEqual(m.seed(127), (1 << 24) // 511)


class Arithmetic(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(m.sat16(40000), 32767)
        self.assertEqual(m.sat16(-40000), -32768)
        self.assertEqual(m.sat16(-5), -5)

    def test_signed_fields(self):
        pixel = m.decode_pixel(m.pixel_word(1, 2, -8192, -512))
        self.assertEqual((pixel.flow_u, pixel.flow_v), (-8192, -512))
        pixel = m.decode_pixel(m.pixel_word(1, 2, 8191, 511, 0, 1, 0x3F))
        self.assertEqual((pixel.flow_u, pixel.flow_v, pixel.flow_ok, pixel.disp_ok), (8191, 511, 0, 1))

    def test_interpolation(self):
        values = {(0, 0): 100, (1, 0): 200, (0, 1): 300, (1, 1): 400}
        self.assertEqual(m.interpolate(values, 8, 8), 250)
        self.assertEqual(m.interpolate({(0, 0): 77}, 0, 0), 77)
        self.assertEqual(m.interpolate({(0, 0): 1, (1, 0): 2}, 8, 0), 2)

    def test_neighbours_of_zero_weight_are_not_used(self):
        self.assertEqual(len(m.neighbours(3, 4, 0, 0)), 1)
        self.assertEqual(len(m.neighbours(3, 4, 5, 0)), 2)
        self.assertEqual(len(m.neighbours(3, 4, 0, 5)), 2)
        self.assertEqual(len(m.neighbours(3, 4, 5, 5)), 4)

    def test_triangulation_against_floating_point(self):
        descriptor = (256 * 16, 64 * 16, 120 * 16, 120 * 16, 120000, 64, 32)
        x, y, disp_t, flow_u, flow_v = 300, 10, 24 * 16 + 3, 37, -21
        rows = 40
        disparity = 24 * 16

        def disparity_t1(column, row):
            return disparity

        reason, motion = m.pixel_result(x, y, m.Pixel(disp_t, 0, flow_u, flow_v, 1, 1), 0,
                                        descriptor, 512, rows - 1, disparity_t1)
        self.assertEqual(reason, 0)
        before = (120 * (x - 256) / (disp_t / 16), 120 * (y - 64) / (disp_t / 16), 120000 / (disp_t / 16))
        xe, ye = x + flow_u / 16, y + flow_v / 16
        after = (120 * (xe - 256) / 24, 120 * (ye - 64) / 24, 120000 / 24)
        for got, a, b in zip(motion, before, after):
            self.assertLessEqual(abs(got - (b - a)), 2)

    def test_products_fit_32_bits(self):
        descriptor = (0x20000, 0x20000, 0xFFFF, 0xFFFF, 0xFFFFFF, 0xFFFF, 0xFFFF)
        for d in (1, 2, 255, 0x8000, 0xFFFF):
            y1, lz = m.reciprocal(d)
            for nx, ny in ((16 * 511 + 8191 + 0x20000, 16 * 4095 + 511 + 0x20000), (-0x20000, -0x20000)):
                for value in m.point(descriptor, nx, ny, y1, lz):
                    self.assertTrue(-(1 << 31) <= value < (1 << 31))


class Reasons(unittest.TestCase):
    def setUp(self):
        self.descriptor = (0, 0, 16, 16, 1000, 16, 32)
        self.values = {}

    def result(self, pixel, x=4, y=4, width=8, last_row=15, context=0):
        return m.pixel_result(x, y, pixel, context, self.descriptor, width, last_row,
                              lambda column, row: self.values.get((column, row), 160))[0]

    def test_priority(self):
        good = m.Pixel(160, 0, 0, 0, 1, 1)
        self.assertEqual(self.result(good), 0)
        # TDEST has four bits, so no context is missing at CONTEXTS = 16
        if m.CONTEXTS < 16:
            self.assertEqual(self.result(good, context=m.CONTEXTS), m.REASON_NO_CONTEXT)
            self.assertEqual(self.result(good._replace(flow_ok=0), context=m.CONTEXTS), m.REASON_NO_CONTEXT)
        self.assertEqual(self.result(good, context=m.CONTEXTS - 1), 0)
        self.assertEqual(self.result(good._replace(flow_ok=0, flow_v=200)), m.REASON_INVALID_INPUT)
        self.assertEqual(self.result(good._replace(disp_ok=0)), m.REASON_INVALID_INPUT)
        self.assertEqual(self.result(good._replace(disp_t=0)), m.REASON_INVALID_INPUT)
        self.assertEqual(self.result(good._replace(flow_v=113, flow_u=-1000)), m.REASON_OUT_OF_BAND)
        self.assertEqual(self.result(good._replace(flow_v=-113)), m.REASON_OUT_OF_BAND)
        self.assertEqual(self.result(good._replace(flow_v=112), y=8), 0)
        self.assertEqual(self.result(good._replace(flow_v=112), y=9), m.REASON_OUT_OF_TILE)
        self.assertEqual(self.result(good._replace(flow_v=-112), y=7), 0)
        self.assertEqual(self.result(good._replace(flow_v=-112), y=6), m.REASON_OUT_OF_TILE)
        self.assertEqual(self.result(good._replace(flow_u=16 * 7), x=0), 0)
        self.assertEqual(self.result(good._replace(flow_u=16 * 7 + 1), x=0), m.REASON_OUT_OF_TILE)
        self.assertEqual(self.result(good._replace(flow_u=-16 * 7), x=7), 0)
        self.assertEqual(self.result(good._replace(flow_u=-16 * 7 - 1), x=7), m.REASON_OUT_OF_TILE)

    def test_zero_weight_neighbours_are_ignored(self):
        good = m.Pixel(160, 0, 0, 0, 1, 1)
        self.values[(5, 4)] = 0
        self.assertEqual(self.result(good), 0)
        self.assertEqual(self.result(good._replace(flow_u=1)), m.REASON_INVALID_ENDPOINT)
        self.values[(5, 4)] = 160 + 33
        self.assertEqual(self.result(good._replace(flow_u=1)), m.REASON_DEPTH_EDGE)
        self.values[(5, 4)] = 160 + 32
        self.assertEqual(self.result(good._replace(flow_u=1)), 0)

    def test_disparity_change(self):
        self.assertEqual(self.result(m.Pixel(160 + 16, 0, 0, 0, 1, 1)), 0)
        self.assertEqual(self.result(m.Pixel(160 + 17, 0, 0, 0, 1, 1)), m.REASON_DISPARITY_CHANGE)
        self.assertEqual(self.result(m.Pixel(160 - 17, 0, 0, 0, 1, 1)), m.REASON_DISPARITY_CHANGE)


class Stream(unittest.TestCase):
    def setUp(self):
        self.model = m.Model()
        for context in range(m.CONTEXTS):
            context_registers(self.model, context)

    def test_tile_rows_and_marks(self):
        run_tile(self.model, 3, 2, 2, flat())
        results = self.model.results
        self.assertEqual(len(results), 6)
        self.assertEqual([r.user for r in results], [2, 0, 0, 0, 0, 4])
        self.assertEqual([r.last for r in results], [0, 0, 1, 0, 0, 1])
        self.assertTrue(all(r.dest == 2 for r in results))

    def test_one_row_tile(self):
        run_tile(self.model, 4, 1, 0, flat())
        self.assertEqual(len(self.model.results), 4)
        self.assertEqual(self.model.results[-1].user, m.USER_LAST)

    def test_width_cap_and_ignored_marks(self):
        model = self.model
        for x in range(512):
            model.feed(m.Beat(m.pixel_word(320, 320, 0, 0), 2 if x == 0 else 0, 0, 1), x)
        self.assertEqual(model.tile.width, 512)
        for x in range(512):
            user = m.USER_LAST if x == 100 else 0
            user |= m.USER_FIRST if x == 3 else 0
            model.feed(m.Beat(m.pixel_word(320, 320, 0, 0), user, int(x == 7), 1), 512 + x)
        self.assertIsNotNone(model.tile)
        for x in range(512):
            model.feed(m.Beat(m.pixel_word(320, 320, 0, 0), 4 if x == 511 else 0, 0, 1), 1024 + x)
        self.assertIsNone(model.tile)
        self.assertEqual(len(model.results), 3 * 512)

    def test_discard_outside_tile(self):
        self.model.feed(m.Beat(m.pixel_word(320, 320, 0, 0), 0, 1, 0), 0)
        self.model.feed(m.Beat(m.pixel_word(320, 320, 0, 0), 4, 1, 0), 1)
        self.assertIsNone(self.model.tile)
        self.assertEqual(self.model.results, [])

    def test_row_limit(self):
        model = self.model
        for y in range(4096):
            model.feed(m.Beat(m.pixel_word(320, 320, 0, 0), 2 if y == 0 else 0, 1, 3), y)
        self.assertIsNone(model.tile)
        self.assertEqual(len(model.results), 4096)
        self.assertEqual(model.results[-1].user, m.USER_LAST)

    def test_descriptor_copy(self):
        model = self.model
        model.feed(m.Beat(m.pixel_word(320, 330, 0, 0), 2, 0, 0), 0)
        model.feed(m.Beat(m.config_word(m.DISP_CHANGE_MAX, 0, write=True), 1, 0, 0), 1)
        model.feed(m.Beat(m.pixel_word(320, 330, 0, 0), 4, 1, 0), 2)
        model.feed(m.Beat(m.pixel_word(320, 330, 0, 0), 2 | 4, 1, 0), 3)
        reasons = [(r.data >> 48) & 7 for r in model.results]
        self.assertEqual(reasons, [0, 0, m.REASON_DISPARITY_CHANGE])

    def test_configuration(self):
        model = self.model
        model.feed(m.Beat(m.config_word(m.CX, 0xFFFFFFFF, write=True), 1, 0, 5), 0)
        model.feed(m.Beat(m.config_word(m.CX), 1, 0, 5), 1)
        model.feed(m.Beat(m.config_word(m.CX, 7, write=True), 1, 0, 9), 2)
        model.feed(m.Beat(m.config_word(m.CX), 1, 0, 9), 3)
        model.feed(m.Beat(m.config_word(7), 1, 0, 1), 4)
        model.feed(m.Beat(m.config_word(m.BLOCK_INFO, 0x55, write=True, global_page=True), 1, 0, 12), 5)
        model.feed(m.Beat(m.config_word(m.BLOCK_INFO, global_page=True), 1, 0, 12), 6)
        model.feed(m.Beat(m.config_word(m.SENSOR_CONTROL, 0xFFFFFFFF, write=True, global_page=True), 1, 0, 0), 7)
        model.feed(m.Beat(m.config_word(m.SENSOR_CONTROL, global_page=True), 1, 0, 0), 8)
        values = [(r.data, r.dest) for r in model.responses]
        context_9 = 7 if 9 < m.CONTEXTS else 0
        self.assertEqual(values, [(0x3FFFF, 5), (context_9, 9), (7 << 32, 1),
                                  (0x0100 | m.CONTEXTS | 3 << 32 | 1 << 40, 12), (0xFF01 | 1 << 40, 0)])
        model.reset_core()
        model.feed(m.Beat(m.config_word(m.SENSOR_CONTROL, global_page=True), 1, 0, 0), 9)
        self.assertEqual(model.responses[-1].data, 0x0401 | 1 << 40)

    def test_cut_tile(self):
        model = self.model
        run_tile(model, 2, 10, 0, flat(), end_flag=False)
        model.reset_core()
        self.assertIsNone(model.tile)
        self.assertEqual(len(model.results), 2 * 3)
        self.assertTrue(all(r.user & m.USER_LAST == 0 for r in model.results))


class Timing(unittest.TestCase):
    def setUp(self):
        self.model = m.Model()
        for context in range(m.CONTEXTS):
            context_registers(self.model, context)

    def test_contiguous_tiles_keep_one_result_per_cycle(self):
        index = 0
        for tile in range(3):
            index = run_tile(self.model, 16, 12, tile & 1, flat(), start=index)
        accepted = {i: 100 + i for i in range(index)}
        cycles = m.result_cycles(self.model.rows, accepted, self.model.tiles)
        self.assertEqual(cycles, list(range(cycles[0], cycles[0] + len(cycles))))
        self.assertEqual(cycles[0], accepted[self.model.rows[0].end_index] + 3 + 23)

    def test_short_tile_drains(self):
        index = run_tile(self.model, 4, 3, 0, flat())
        accepted = {i: 10 + i for i in range(index)}
        cycles = m.result_cycles(self.model.rows, accepted, self.model.tiles)
        self.assertEqual(cycles, [10 + 11 + 26 + k for k in range(12)])

    def test_gap_moves_the_rows_behind_it(self):
        index = run_tile(self.model, 8, 10, 0, flat())
        accepted = {i: 100 + i + (1 if i >= 60 else 0) for i in range(index)}
        cycles = m.result_cycles(self.model.rows, accepted, self.model.tiles)
        self.assertEqual(cycles[7] + 1, cycles[8])
        self.assertEqual(cycles[8] + 1, cycles[9])
        self.assertEqual(cycles[9], accepted[71] + 3 + 23 + 1)


class DirectedTiles(unittest.TestCase):
    def descriptor(self, edge=15, change=0x100):
        return (256 * 16, 64 * 16, 120 * 16, 120 * 16, 1000 * 120, change, edge)

    def test_neighbour_cases(self):
        print("directed tiles: each neighbour pair alone above the threshold, and each neighbour alone at 0")
        tile = g.neighbour_tile()
        results = tile.results(0, self.descriptor())
        reasons = [results[2 * block][0] for block in range(tile.width // 2)]
        expected = [m.REASON_DEPTH_EDGE] * 12 + [0, m.REASON_DEPTH_EDGE] + [m.REASON_INVALID_ENDPOINT] * 4 + [0] * 3
        self.assertEqual(reasons, expected)
        for block in range(12):
            values = [tile.disparity[dy][2 * block + dx] for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1))]
            over = [(a, b) for a in range(4) for b in range(4) if values[a] - values[b] > 15]
            self.assertEqual(len(over), 1)

    def test_register_tile_shows_every_bit(self):
        print("directed tiles: every context register bit moves a result of its tile")
        rng = g.random.Random(7)
        base = [rng.getrandbits(mask.bit_length()) for mask in m.CONTEXT_MASKS]
        base[m.DISP_CHANGE_MAX] = 0x1234
        base[m.EDGE_THRESHOLD] = 0x0F0F
        for polarity in (0, 1):
            values = [(value ^ (mask if polarity else 0)) & mask for value, mask in zip(base, m.CONTEXT_MASKS)]
            tile = g.register_tile(rng, values)
            self.assertEqual(g.blind_bits(tile, 3, values), [])

    def test_handoff_pixels_read_seven_rows_up(self):
        print("directed tiles: the hand-off pixels read column 0 seven rows up, and are not rejected")
        run = g.run_handoff(1)
        run.model.finish()
        tiles = run.model.tiles
        hazards = [result for result in run.model.results
                   if (result.tile == 0 and result.row in (7, 12, 17))
                   or (result.tile in (1, 3, 5) and result.column == tiles[result.tile].width - 1
                       and result.row in (7, tiles[result.tile].last_row))]
        self.assertEqual(len(hazards), 9)
        for result in hazards:
            pixel = tiles[result.tile].rows[result.row][result.column]
            self.assertEqual((result.data >> 48) & 7, 0)
            self.assertEqual((16 * result.row + pixel.flow_v) >> 4, result.row - 7)
            self.assertEqual(16 * result.column + pixel.flow_u, 0)
        self.assertEqual([tile.width for tile in tiles], [1, 16, 1, 512, 1, 3, 1])

    def test_blind_bits_found_in_a_flat_tile(self):
        tile = g.Directed(8, 2)
        blind = g.blind_bits(tile, 0, self.descriptor())
        self.assertIn((m.BASELINE_Y, 14), blind)
        self.assertIn((m.EDGE_THRESHOLD, 0), blind)


class ThermalWindows(unittest.TestCase):
    def test_settle_window_rejects_other_schedulers(self):
        print("thermal windows: a code after a sensor reset, with and without the settling time")
        low, high = g.sensor_reset_window(4)
        period = g.SENSOR_PERIOD
        latest_without_settling = ((4 + g.RELEASE_EDGES + g.CONTROL_EDGES + 1 + g.CONVERSION_CYCLES + 2) * period
                                   + g.CODE_TRANSFER)
        earliest_settling_twice = (4 + g.RELEASE_EDGES - 1 + 2 * g.SETTLE_CYCLES + g.CONVERSION_CYCLES + 1) * period
        self.assertLess(latest_without_settling, low)
        self.assertGreater(earliest_settling_twice, high)

    def test_test_mode_window_is_earlier(self):
        self.assertLess(g.sensor_reset_window(4, test_mode=True)[0], g.sensor_reset_window(4)[0])
        self.assertLess(g.sensor_reset_window(4, test_mode=True)[1], g.sensor_reset_window(4)[1])

    def test_windows_cover_the_conversion(self):
        low, high = g.ENABLE_WINDOW
        self.assertGreaterEqual(low, g.CONVERSION_CYCLES * g.SENSOR_PERIOD)
        self.assertLess(high, g.sensor_reset_window(4)[0])


if __name__ == "__main__":
    unittest.main(verbosity=2)
