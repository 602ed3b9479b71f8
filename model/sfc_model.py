# Scene-flow consistency reference model

from collections import namedtuple

CONTEXTS = 16
MAX_WIDTH = 512
MAX_ROWS = 4096
VERSION = 0x01
BAND_OFFSET = 3
RESULT_DELAY = 23

CX, CY, BASELINE_X, BASELINE_Y, FOCAL_BASELINE, DISP_CHANGE_MAX, EDGE_THRESHOLD = range(7)
CONTEXT_MASKS = (0x3FFFF, 0x3FFFF, 0xFFFF, 0xFFFF, 0xFFFFFF, 0xFFFF, 0xFFFF)

SENSOR_CONTROL, OVERTEMP_THRESHOLD, SENSOR_STATUS, BLOCK_INFO = range(4)
SENSOR_CONTROL_RESET = 0x0401
SENSOR_CONTROL_MASK = 0xFF01
OVERTEMP_THRESHOLD_RESET = 0x300
OVERTEMP_THRESHOLD_MASK = 0x3FF

USER_CONFIG = 1
USER_FIRST = 2
USER_LAST = 4

REASON_NO_CONTEXT = 1
REASON_INVALID_INPUT = 2
REASON_OUT_OF_BAND = 3
REASON_OUT_OF_TILE = 4
REASON_INVALID_ENDPOINT = 5
REASON_DEPTH_EDGE = 6
REASON_DISPARITY_CHANGE = 7

Beat = namedtuple("Beat", "data user last dest")
Pixel = namedtuple("Pixel", "disp_t disp_t1 flow_u flow_v flow_ok disp_ok")
Result = namedtuple("Result", "data user last dest tile row column")
Response = namedtuple("Response", "data dest request status")
RowRecord = namedtuple("RowRecord", "tile row width end_index")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# Beat packing

def pixel_word(disp_t, disp_t1, flow_u, flow_v, flow_ok=1, disp_ok=1, reserved=0):
    return ((disp_t & 0xFFFF)
            | (disp_t1 & 0xFFFF) << 16
            | (flow_u & 0x3FFF) << 32
            | (flow_v & 0x3FF) << 46
            | (flow_ok & 1) << 56
            | (disp_ok & 1) << 57
            | (reserved & 0x3F) << 58)


def decode_pixel(data):
    return Pixel(disp_t=data & 0xFFFF,
                 disp_t1=(data >> 16) & 0xFFFF,
                 flow_u=signed(data >> 32, 14),
                 flow_v=signed(data >> 46, 10),
                 flow_ok=(data >> 56) & 1,
                 disp_ok=(data >> 57) & 1)


def config_word(index, data=0, write=False, global_page=False, reserved=0):
    return ((data & 0xFFFFFFFF)
            | (index & 0xFF) << 32
            | int(global_page) << 40
            | (reserved & 0x3FFFFF) << 41
            | int(write) << 63)


def result_word(reason, motion=(0, 0, 0)):
    motion_x, motion_y, motion_z = motion
    return ((motion_x & 0xFFFF)
            | (motion_y & 0xFFFF) << 16
            | (motion_z & 0xFFFF) << 32
            | (reason & 7) << 48)


def response_word(value, index, global_page):
    return (value & 0xFFFFFFFF) | (index & 0xFF) << 32 | int(global_page) << 40


# Reciprocal

def seed(i):
    return (1 << 24) // (2 * i + 257)


def reciprocal(d):
    if d == 0:
        return 0, 0
    lz = 16 - d.bit_length()
    dn = (d << lz) & 0xFFFF
    y0 = seed((dn >> 8) & 127)
    e = (1 << 31) - dn * y0
    y1 = y0 + ((y0 * e) >> 31)
    return y1, lz


# Pixel computation

def neighbours(xi, yi, fx, fy):
    used = [(0, 0)]
    if fx:
        used.append((1, 0))
    if fy:
        used.append((0, 1))
    if fx and fy:
        used.append((1, 1))
    return [(xi + dx, yi + dy, dx, dy) for dx, dy in used]


def interpolate(values, fx, fy):
    weight = {(0, 0): (16 - fx) * (16 - fy), (1, 0): fx * (16 - fy),
              (0, 1): (16 - fx) * fy, (1, 1): fx * fy}
    total = sum(weight[offset] * value for offset, value in values.items())
    return (total + 128) >> 8


def point(descriptor, nx, ny, y1, lz):
    x = (descriptor[BASELINE_X] * nx * y1) >> (35 - lz)
    y = (descriptor[BASELINE_Y] * ny * y1) >> (35 - lz)
    z = (descriptor[FOCAL_BASELINE] * y1) >> (27 - lz)
    return x, y, z


def pixel_result(x, y, pixel, context, descriptor, width, last_row, disparity_t1):
    """Reason and motion of one pixel; disparity_t1(column, row) reads frame t+1 inside the tile."""
    if context >= CONTEXTS:
        return REASON_NO_CONTEXT, (0, 0, 0)
    if not pixel.flow_ok or not pixel.disp_ok or pixel.disp_t == 0:
        return REASON_INVALID_INPUT, (0, 0, 0)
    if pixel.flow_v < -112 or pixel.flow_v > 112:
        return REASON_OUT_OF_BAND, (0, 0, 0)

    xe = 16 * x + pixel.flow_u
    ye = 16 * y + pixel.flow_v
    xi, yi, fx, fy = xe >> 4, ye >> 4, xe & 15, ye & 15
    used = neighbours(xi, yi, fx, fy)
    for column, row, _, _ in used:
        if column < 0 or column > width - 1 or row < 0 or (last_row is not None and row > last_row):
            return REASON_OUT_OF_TILE, (0, 0, 0)

    values = {(dx, dy): disparity_t1(column, row) for column, row, dx, dy in used}
    if min(values.values()) == 0:
        return REASON_INVALID_ENDPOINT, (0, 0, 0)
    if max(values.values()) - min(values.values()) > descriptor[EDGE_THRESHOLD]:
        return REASON_DEPTH_EDGE, (0, 0, 0)
    disp_e = interpolate(values, fx, fy)
    if abs(disp_e - pixel.disp_t) > descriptor[DISP_CHANGE_MAX]:
        return REASON_DISPARITY_CHANGE, (0, 0, 0)

    cx = signed(descriptor[CX], 18)
    cy = signed(descriptor[CY], 18)
    before = point(descriptor, 16 * x - cx, 16 * y - cy, *reciprocal(pixel.disp_t))
    after = point(descriptor, xe - cx, ye - cy, *reciprocal(disp_e))
    return 0, tuple(sat16(b - a) for a, b in zip(before, after))


# Stream model

class Tile:
    def __init__(self, number, context, descriptor, first_index, epoch):
        self.number = number
        self.epoch = epoch
        self.context = context
        self.descriptor = descriptor
        self.first_index = first_index
        self.width = None
        self.rows = [[]]
        self.row_ends = []
        self.last_row = None
        self.cut = False

    def disparity_t1(self, column, row):
        return self.rows[row][column].disp_t1


class Model:
    """Input beats in acceptance order to expected result and response beats."""

    def __init__(self, contexts=CONTEXTS):
        self.context_count = contexts
        self.contexts = [[None] * 7 for _ in range(contexts)]
        self.results = []
        self.responses = []
        self.rows = []
        self.tiles = []
        self.tile = None
        self.epoch = 0
        self.reset_global()

    def reset_global(self):
        self.sensor_control = SENSOR_CONTROL_RESET
        self.overtemp_threshold = OVERTEMP_THRESHOLD_RESET

    def reset_core(self):
        """rst_n between two beats: the open tile is cut and the global page returns to reset."""
        if self.tile is not None:
            self.tile.cut = True
            self.close_tile()
        self.reset_global()
        self.epoch += 1

    def feed(self, beat, index):
        if beat.user & USER_CONFIG:
            self.configure(beat, index)
        elif self.tile is not None:
            self.add_pixel(beat, index)
        elif beat.user & USER_FIRST:
            self.open_tile(beat, index)
            self.add_pixel(beat, index)

    # Configuration

    def configure(self, beat, index):
        value = beat.data & 0xFFFFFFFF
        register = (beat.data >> 32) & 0xFF
        global_page = (beat.data >> 40) & 1
        write = (beat.data >> 63) & 1
        if write:
            self.write_register(global_page, beat.dest, register, value)
            return
        status = bool(global_page and register == SENSOR_STATUS)
        value = 0 if status else self.read_register(global_page, beat.dest, register)
        self.responses.append(Response(response_word(value, register, global_page), beat.dest, index, status))

    def write_register(self, global_page, context, register, value):
        if global_page:
            if register == SENSOR_CONTROL:
                self.sensor_control = value & SENSOR_CONTROL_MASK
            elif register == OVERTEMP_THRESHOLD:
                self.overtemp_threshold = value & OVERTEMP_THRESHOLD_MASK
        elif context < self.context_count and register < len(CONTEXT_MASKS):
            self.contexts[context][register] = value & CONTEXT_MASKS[register]

    def read_register(self, global_page, context, register):
        if global_page:
            return {SENSOR_CONTROL: self.sensor_control,
                    OVERTEMP_THRESHOLD: self.overtemp_threshold,
                    BLOCK_INFO: VERSION << 8 | self.context_count}.get(register, 0)
        if context >= self.context_count or register >= len(CONTEXT_MASKS):
            return 0
        value = self.contexts[context][register]
        if value is None:
            raise ValueError(f"read of context {context} register {register} before it was written")
        return value

    # Tiles

    def open_tile(self, beat, index):
        descriptor = None
        if beat.dest < self.context_count:
            descriptor = tuple(self.contexts[beat.dest])
            if None in descriptor:
                raise ValueError(f"tile at beat {index} uses context {beat.dest} before it was written")
        self.tile = Tile(len(self.tiles), beat.dest, descriptor, index, self.epoch)
        self.tiles.append(self.tile)

    def add_pixel(self, beat, index):
        tile = self.tile
        row = tile.rows[-1]
        row.append(decode_pixel(beat.data))
        if tile.width is None:
            row_end = bool(beat.last) or len(row) == MAX_WIDTH
            if row_end:
                tile.width = len(row)
        else:
            row_end = len(row) == tile.width
        if not row_end:
            return
        tile.row_ends.append(index)
        if beat.user & USER_LAST or len(tile.rows) == MAX_ROWS:
            tile.last_row = len(tile.rows) - 1
            self.close_tile()
        else:
            tile.rows.append([])

    def close_tile(self):
        tile = self.tile
        self.tile = None
        tile.last_index = tile.row_ends[-1] if tile.row_ends else tile.first_index
        complete = len(tile.row_ends)
        if tile.cut:
            readable = range(complete - 7)
        else:
            readable = range(complete)
        tile.first_result = len(self.results)
        for row in readable:
            end = tile.row_ends[min(row + 7, complete - 1)]
            self.rows.append(RowRecord(tile.number, row, tile.width, end))
            for column in range(tile.width):
                self.results.append(self.result(tile, column, row))
        tile.last_result = len(self.results) - 1 if not tile.cut and complete else None

    def result(self, tile, column, row):
        pixel = tile.rows[row][column]
        reason, motion = pixel_result(column, row, pixel, tile.context, tile.descriptor,
                                      tile.width, tile.last_row, tile.disparity_t1)
        user = 0
        if row == 0 and column == 0:
            user |= USER_FIRST
        if not tile.cut and row == tile.last_row and column == tile.width - 1:
            user |= USER_LAST
        return Result(result_word(reason, motion), user, int(column == tile.width - 1),
                      tile.context, tile.number, row, column)

    def finish(self):
        """End of stimulus: an open tile stays open and none of its rows is read."""
        if self.tile is not None:
            tile = self.tile
            tile.cut = True
            self.close_tile()


# Output timing

def schedule(rows, accepted, tiles=None):
    """Delay read cycle of every row from the acceptance cycle of each row's end beat.

    accepted maps a beat index to its acceptance cycle. Rows of different reset epochs do
    not chain, because a core reset empties the row delay.
    """
    starts = []
    previous = None
    for record in rows:
        end = accepted[record.end_index]
        start = end + BAND_OFFSET
        epoch = tiles[record.tile].epoch if tiles else 0
        if previous is not None and previous[2] == epoch:
            start = max(start, previous[0] + previous[1])
        starts.append(start)
        previous = (start, record.width, epoch)
    return starts


def result_cycles(rows, accepted, tiles=None):
    cycles = []
    for record, start in zip(rows, schedule(rows, accepted, tiles)):
        cycles.extend(start + column + RESULT_DELAY for column in range(record.width))
    return cycles
