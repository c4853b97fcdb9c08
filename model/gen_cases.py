#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cfar_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHEBYSHEV_SPACING = 10


def separable_template(delay, doppler):
    return [min(0xFFFF, round(doppler[j] * delay[i] * model.TEMPLATE_ONE))
            for j in range(9) for i in range(9)]


# sidelobe peaks at every second cell, dips between them
SIDELOBE_PROFILE = [0.20, 0.02, 0.35, 0.03, 1.0, 0.03, 0.35, 0.02, 0.20]
SIDELOBE_TEMPLATE = separable_template(SIDELOBE_PROFILE, SIDELOBE_PROFILE)

WORKLOAD_CONFIG = model.Config(
    k_minus_1=7, alpha=0x30, noise_floor=100, min_amp=700, qual_amp=0x30,
    rise_delay=0x08, rise_doppler=0x08, max_extract=8, recovery_budget=384,
    template=SIDELOBE_TEMPLATE)

NOISE_SIGMA = 60
ORDINARY_LOW = 1500
ORDINARY_HIGH = 6000


@dataclass
class Tile:
    cells: list
    targets: list = field(default_factory=list)


@dataclass
class Case:
    name: str
    config: model.Config
    items: list
    reset_config: bool = False
    tiles: list = field(default_factory=list)


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


# scenes

def rayleigh_cells(rng, sigma):
    return [[int(sigma * math.sqrt(-2.0 * math.log(1.0 - rng.random()))) for _ in range(model.WIDTH)]
            for _ in range(model.HEIGHT)]


def uniform_cells(rng, low, high):
    return [[rng.randint(low, high) for _ in range(model.WIDTH)] for _ in range(model.HEIGHT)]


def add_response(cells, template, x0, y0, amplitude, scale=1.0, round_up=False):
    for j in range(-4, 5):
        for i in range(-4, 5):
            x = x0 + i
            y = y0 + j
            if not (0 <= x < model.WIDTH and 0 <= y < model.HEIGHT):
                continue
            coefficient = template[9 * (j + 4) + (i + 4)]
            if (i, j) == (0, 0):
                value = (amplitude * coefficient) >> 15
            elif round_up:
                value = -((-amplitude * coefficient) >> 15)
            else:
                value = int(((amplitude * coefficient) >> 15) * scale)
            cells[y][x] = min(0xFFFF, cells[y][x] + value)


def far_from(position, taken, spacing):
    return all(max(abs(position[0] - x), abs(position[1] - y)) >= spacing for x, y in taken)


def place(rng, count, taken, spacing=CHEBYSHEV_SPACING, rows=None):
    positions = []
    while len(positions) < count:
        position = (rng.randint(model.X_FIRST, model.X_LAST), rng.randint(model.Y_FIRST, model.Y_LAST))
        if rows is not None and position[1] not in rows:
            continue
        if far_from(position, taken + positions, spacing):
            positions.append(position)
    return positions


def log_uniform(rng, low, high):
    return int(math.exp(rng.uniform(math.log(low), math.log(high))))


def target_tile(seed, count, low, high, template=SIDELOBE_TEMPLATE, sigma=NOISE_SIGMA):
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, sigma)
    tile = Tile(cells)
    for x, y in place(rng, count, []):
        amplitude = log_uniform(rng, low, high)
        add_response(cells, template, x, y, amplitude)
        tile.targets.append((x, y, amplitude))
    return tile


def dense_sidelobe_tile(seed):
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, NOISE_SIGMA)
    bright = (30, 15, 60000)
    tile = Tile(cells, [bright])
    add_response(cells, SIDELOBE_TEMPLATE, *bright)

    weak = place(rng, 7, [bright[:2]])
    for x, y in weak:
        amplitude = rng.randint(1500, 2200)
        add_response(cells, SIDELOBE_TEMPLATE, x, y, amplitude)
        tile.targets.append((x, y, amplitude))

    # small peaks in rows of their own, weaker than every weak target
    used_rows = {y for _, y, _ in tile.targets}
    free_rows = [y for y in range(model.Y_FIRST, model.Y_LAST + 1) if y not in used_rows]
    for x, y in place(rng, 6, [t[:2] for t in tile.targets], rows=free_rows):
        add_response(cells, SIDELOBE_TEMPLATE, x, y, rng.randint(950, 1250))
    return tile


def review_r1_tile(seed):
    # the strong target sits near the corner, so that the ripples at offset -4 fall in the apron
    # and exactly 15 ripples remain as cells under test
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, NOISE_SIGMA)
    strong = (5, 5, 60000)
    tile = Tile(cells, [strong])
    add_response(cells, SIDELOBE_TEMPLATE, *strong)
    for x, y in place(rng, 7, [strong[:2]]):
        amplitude = rng.randint(1400, 2000)
        add_response(cells, SIDELOBE_TEMPLATE, x, y, amplitude)
        tile.targets.append((x, y, amplitude))
    return tile


def noiseless_tile():
    # responses rounded up leave a residue of one LSB after subtraction
    cells = [[0] * model.WIDTH for _ in range(model.HEIGHT)]
    tile = Tile(cells, [(24, 12, 40000), (47, 22, 9000)])
    for target in tile.targets:
        add_response(cells, SIDELOBE_TEMPLATE, *target, round_up=True)
    return tile


def zero_heavy_tile(seed):
    # sidelobes weaker than the template, so subtraction drives the 9 x 9 region to zero
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, 8)
    tile = Tile(cells)
    for x, y in place(rng, 5, []):
        amplitude = rng.randint(3000, 9000)
        add_response(cells, SIDELOBE_TEMPLATE, x, y, amplitude, scale=0.8)
        tile.targets.append((x, y, amplitude))
    return tile


def edge_tile(seed, template):
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, 40)
    for y in range(model.HEIGHT):
        for x in range(model.WIDTH):
            if not (model.X_FIRST <= x <= model.X_LAST and model.Y_FIRST <= y <= model.Y_LAST):
                cells[y][x] = rng.randint(1500, 6000)

    positions = [(2, 2), (61, 2), (2, 29), (61, 29)]
    edges = []
    for x in range(12, 52, 10):
        edges += [(x, 2), (x + 5, 29)]
    for y in range(12, 20, 7):
        edges += [(2, y), (61, y)]
    rng.shuffle(edges)
    positions += edges[:6]

    tile = Tile(cells)
    for x, y in positions:
        amplitude = rng.randint(25000, 60000)
        add_response(cells, template, x, y, amplitude)
        tile.targets.append((x, y, amplitude))
    return tile


def saturation_tile(seed):
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, 20)
    tile = Tile(cells)
    peaks = [(12, 6, 0xFFFF), (40, 6, 0xFFFF), (26, 16, 0xFFFF), (52, 16, 0xFFFE),
             (8, 26, 65530), (34, 27, 50000), (57, 4, 33000), (20, 29, 40000)]

    # sharp peaks on a broad skirt that the large template overshoots
    for x, y, amplitude in peaks:
        for j in range(-2, 3):
            for i in range(-2, 3):
                skirt = amplitude // (4 * (1 + abs(i) + abs(j)))
                cells[y + j][x + i] = min(0xFFFF, cells[y + j][x + i] + skirt)
        cells[y][x] = amplitude
        tile.targets.append((x, y, amplitude))
    return tile


def bright_tile(seed):
    # every threshold exceeds 16 bits, so no cell qualifies
    rng = random.Random(seed)
    cells = uniform_cells(rng, 40000, 0xFFFF)
    for x, y in ((10, 8), (20, 20), (25, 12), (50, 3)):
        cells[y][x] = 0xFFFF
    return Tile(cells)


def spike_tile(seed):
    rng = random.Random(seed)
    cells = rayleigh_cells(rng, 40)
    tile = Tile(cells)
    for x, y in place(rng, 4, []):
        amplitude = rng.randint(1000, 8000)
        cells[y][x] = amplitude
        tile.targets.append((x, y, amplitude))
    return tile


def random_template(rng):
    width_x = rng.uniform(0.8, 2.0)
    width_y = rng.uniform(0.8, 2.0)
    skew = rng.uniform(-0.15, 0.15)
    template = []
    for j in range(-4, 5):
        for i in range(-4, 5):
            if (i, j) == (0, 0):
                template.append(model.TEMPLATE_ONE)
                continue
            shape = math.exp(-(i * i) / (2 * width_x ** 2) - (j * j) / (2 * width_y ** 2))
            template.append(int(model.TEMPLATE_ONE * shape * (1 + skew * i) * rng.uniform(0.7, 1.0)))
    return template


def spike_scene_tile(seed, spikes, sigma=NOISE_SIGMA):
    cells = rayleigh_cells(random.Random(seed), sigma)
    tile = Tile(cells)
    for x, y, amplitude in spikes:
        cells[y][x] = amplitude
        tile.targets.append((x, y, amplitude))
    return tile


def stronger_spikes(count):
    return [(6 + 7 * index, 3, 15000 - 100 * index) for index in range(count)]


def tie_tiles():
    # Ties of equal amplitude are met after 0 to 6 stronger entries, so every upper slot of
    # the table decides one. Each cell of a tie is offered while the other has been held for
    # some cycles, because an offer right after the one before it is placed by another compare.
    tiles = []
    for count in range(7):
        stronger = stronger_spikes(count)

        # the right cell of an adjacent pair, at an x with bit 1 set, is re-tested on the region's left edge
        spikes = [(24, 20, 20000), (17, 20, 9000), (18, 20, 9000)]
        tiles.append(spike_scene_tile(7100 + count, stronger + spikes))

        # the left cell of a pair on one row is re-tested on the region's right edge
        spikes = [(10, 20, 20000), (16, 20, 9000), (18, 20, 9000)]
        tiles.append(spike_scene_tile(7110 + count, stronger + spikes))

    # the same across rows, with the re-tested cell on the region's last row
    for seed, (x, y, x_first, x_second) in enumerate([(30, 14, 33, 25), (12, 18, 15, 8)]):
        spikes = [(x, y, 20000), (x_first, y + 6, 7000), (x_second, y + 7, 7000)]
        tiles.append(spike_scene_tile(7120 + seed, stronger_spikes(6) + spikes))
    return tiles


def region_edge_tiles(template):
    tiles = []

    # a target one row below the region, where bit 1 of y + 6 is clear
    for seed, (x, y) in enumerate([(25, 10), (44, 3)]):
        tile = spike_scene_tile(7200 + seed, [(x + 2, y + 7, 9000)])
        add_response(tile.cells, template, x, y, 20000)
        tile.targets.insert(0, (x, y, 20000))
        tiles.append(tile)

    # a target on the region's last row, where bit 1 of y + 6 is set; its margin changes with the subtraction
    for seed, (x, y) in enumerate([(30, 8), (18, 13)]):
        tile = spike_scene_tile(7210 + seed, [(x, y + 6, 12000)])
        add_response(tile.cells, template, x, y, 20000)
        tile.targets.insert(0, (x, y, 20000))
        tiles.append(tile)
    return tiles


LANE_OFFSET = (3, 0)
LANE_COEFFICIENT = 9 * (LANE_OFFSET[1] + 4) + LANE_OFFSET[0] + 4


def lane_amplitudes(coefficient):
    # amplitudes with bits 0 and 4 set whose products lie just above and just below a step of 2^15
    candidates = [v for v in range(24000, 40000) if v & 0x11 == 0x11]
    above = next((v for v in candidates if 1 <= (v * coefficient) % 0x8000 <= 8), None)
    below = next((v for v in candidates if (v * coefficient) % 0x8000 >= 0x7FF8), None)
    return above, below


def lane_tiles(template):
    # Each scene puts a target three cells right of a peak, so that the peak's product at that
    # offset is computed by one lane, chosen by the bank and the parity of x. A product error
    # of a few LSBs then changes the target's reported amplitude.
    tiles = []
    corners = [(8, 4), (38, 4), (8, 18), (38, 18)]
    for amplitude in lane_amplitudes(template[LANE_COEFFICIENT]):
        for parity in range(2):
            tile = Tile(rayleigh_cells(random.Random(7300 + len(tiles)), NOISE_SIGMA))
            for bank, (x, y) in enumerate(corners):
                peak_x = x + (parity + 1) % 2
                peak_y = y + (bank - y) % 4
                add_response(tile.cells, template, peak_x, peak_y, amplitude)
                add_response(tile.cells, template, peak_x + LANE_OFFSET[0], peak_y, 8000)
                tile.cells[peak_y][peak_x] = amplitude
                tile.targets += [(peak_x, peak_y, amplitude), (peak_x + LANE_OFFSET[0], peak_y, 8000)]
            tiles.append(tile)
    return tiles


BACK_TO_BACK_SLOTS = range(1, 6)


def back_to_back_tiles():
    # The last cell of a row and the first cell of the next reach the table in consecutive cycles.
    # The first goes above slot s, and the second belongs just below the entry that slot s then holds.
    tiles = []
    for slot in BACK_TO_BACK_SLOTS:
        spikes = stronger_spikes(slot + 1)
        spikes += [(model.X_LAST, 20, 20000), (model.X_FIRST, 21, 15050 - 100 * slot)]
        tiles.append(spike_scene_tile(7400 + slot, spikes))
    return tiles


def retest_template():
    template = model.default_template()

    # a flat row four below the centre reaches the reference cells of a target six rows below the peak
    for i in range(9):
        template[72 + i] = 0x1000
    template[LANE_COEFFICIENT] = next(c for c in range(0x3801, 0x5000, 2) if None not in lane_amplitudes(c))
    return template


# falls off on both sides of the centre, so that a response has no peak in its column
COLUMN_COEFFICIENTS = {-4: 0x09B5, -3: 0x13E7, -2: 0x2A5D, -1: 0x4C6B, 1: 0x4E59, 2: 0x2D36, 3: 0x16CF, 4: 0x0B7A}
ODD_ROWS = [-3, -1, 1, 3]
EVEN_ROWS = [-4, -2, 2, 4]


def column_template():
    template = model.default_template()
    for row, coefficient in COLUMN_COEFFICIENTS.items():
        template[9 * (row + 4) + 4] = coefficient
    return template


def column_tiles(template):
    # Targets sit on the response of a peak in its own column, so an error in any bit of a product in
    # that column changes their reported amplitudes. Both parities of x and every bank rotation of y
    # are used.
    layouts = [((16, 8), ODD_ROWS, (45, 13), [-4, 2]),
               ((17, 10), EVEN_ROWS, (44, 19), [-3, 1]),
               ((16, 13), EVEN_ROWS, (45, 18), [-1, 3]),
               ((17, 23), ODD_ROWS, (44, 8), [-2, 4])]
    tiles = []
    for index, layout in enumerate(layouts):
        rng = random.Random(7500 + index)
        tile = Tile(rayleigh_cells(rng, NOISE_SIGMA))
        amplitudes = iter(rng.sample(range(7000, 9500), 6))
        for (x, y), rows, low in ((layout[0], layout[1], 56000), (layout[2], layout[3], 46000)):
            amplitude = rng.randint(low, low + 6000)
            add_response(tile.cells, template, x, y, amplitude)
            tile.cells[y][x] = amplitude
            tile.targets.append((x, y, amplitude))
            for row in rows:
                value = next(amplitudes)
                tile.cells[y + row][x] += value
                tile.targets.append((x, y + row, value))
        tiles.append(tile)
    return tiles


# stream items

def tile_beats(cells, length=model.BEATS_PER_TILE, last=True, user=False, offset=0):
    words = model.beats_from_cells(cells)
    items = []
    for n in range(length):
        word = words[(offset + n) % model.BEATS_PER_TILE]
        items.append(model.encode_item(model.KIND_BEAT, word,
                                       last=last and n == length - 1,
                                       user=user and n == 0))
    return items


ENABLE_EVENT = model.encode_item(model.KIND_ENABLE)
END_OF_STREAM = model.encode_item(model.KIND_END)


def good_tiles_case(name, config, tiles, reset_config=False):
    items = []
    for index, tile in enumerate(tiles):
        items += tile_beats(tile.cells, user=index == 0)
    items.append(END_OF_STREAM)
    return Case(name, config, items, reset_config, tiles)


# cases

def workload_tiles():
    tiles = []
    for index in range(8):
        if index == 3:
            tiles.append(dense_sidelobe_tile(1003))
        elif index == 5:
            tiles.append(review_r1_tile(1005))
        else:
            tiles.append(target_tile(1000 + index, 10, ORDINARY_LOW, ORDINARY_HIGH))
    return tiles


def workload_case():
    return good_tiles_case("workload", WORKLOAD_CONFIG, workload_tiles())


def random_case():
    rng = random.Random(2000)
    config = model.Config(
        k_minus_1=rng.randint(3, 13), alpha=rng.randint(0x20, 0x50),
        noise_floor=rng.randint(8, 150), min_amp=rng.randint(100, 600),
        qual_amp=rng.randint(0x10, 0x40), rise_delay=rng.randint(0, 0x18),
        rise_doppler=rng.randint(0, 0x18), max_extract=rng.randint(3, 15),
        recovery_budget=rng.randint(0, 600), template=random_template(rng))
    tiles = []
    for index in range(4):
        sigma = rng.randint(30, 200)
        tiles.append(target_tile(2100 + index, rng.randint(3, 6), 20 * sigma, 50000,
                                 template=config.template, sigma=sigma))
    return good_tiles_case("random", config, tiles)


def edge_template():
    template = []
    for j in range(-4, 5):
        for i in range(-4, 5):
            shape = math.exp(-(i * i) / (2 * 1.1 ** 2) - (j * j) / (2 * 0.8 ** 2))
            template.append(min(0xFFFF, int(model.TEMPLATE_ONE * shape * (1 + 0.08 * i - 0.05 * j))))
    return template


def edges_case():
    config = model.Config(
        k_minus_1=5, alpha=0x30, noise_floor=50, min_amp=500, qual_amp=0x20,
        rise_delay=0x08, rise_doppler=0x08, max_extract=12, recovery_budget=384,
        template=edge_template())
    tiles = [edge_tile(3000 + index, config.template) for index in range(3)]
    return good_tiles_case("edges", config, tiles)


def saturation_template():
    rng = random.Random(4000)
    template = []
    for j in range(-4, 5):
        for i in range(-4, 5):
            distance = max(abs(i), abs(j))
            if distance == 0:
                template.append(0xFFFF)
            elif distance == 1:
                template.append(rng.randint(0xC000, 0xFFFF))
            else:
                template.append(rng.randint(0x2000, 0x9000))
    return template


def saturation_case():
    config = model.Config(
        k_minus_1=3, alpha=0xFF, noise_floor=1, min_amp=2000, qual_amp=0x40,
        rise_delay=0x10, rise_doppler=0x10, max_extract=8, recovery_budget=384,
        template=saturation_template())
    tiles = [saturation_tile(4001), bright_tile(4002)]
    return good_tiles_case("saturation", config, tiles)


def review_case():
    tiles = [review_r1_tile(1005), noiseless_tile(), zero_heavy_tile(5002)]
    return good_tiles_case("review", WORKLOAD_CONFIG, tiles)


def inexact_case():
    config = replace(WORKLOAD_CONFIG, template=list(SIDELOBE_TEMPLATE), recovery_budget=40)
    tiles = [dense_sidelobe_tile(1003), review_r1_tile(1005)]
    return good_tiles_case("inexact", config, tiles)


def small_tile(seed):
    return target_tile(seed, 2, 3000, 20000)


def framing_case():
    good = [small_tile(6000 + index) for index in range(6)]
    filler = target_tile(6100, 3, 2000, 8000)
    items = []

    # certain numbers, early tlast
    items += tile_beats(good[0].cells, user=True)
    items += tile_beats(filler.cells, length=100)
    items += tile_beats(good[1].cells)

    # missing tlast, discarded up to the next tlast, numbers uncertain
    items += tile_beats(filler.cells, last=False)
    items += tile_beats(filler.cells, length=10)
    items += tile_beats(good[2].cells)

    # tuser in mid-tile
    items += tile_beats(filler.cells, length=300, last=False)
    items += tile_beats(good[3].cells, user=True)

    # tuser and tlast on one beat, then tlast on beat 1022
    items += tile_beats(filler.cells, length=1, user=True)
    items += tile_beats(filler.cells, length=1023)
    items += tile_beats(good[4].cells)

    # missing tlast ended by tuser while discarding
    items += tile_beats(filler.cells, last=False)
    items += tile_beats(filler.cells, length=50, last=False)
    items += tile_beats(good[5].cells, user=True)

    items.append(END_OF_STREAM)
    return Case("framing", WORKLOAD_CONFIG, items, tiles=good)


def disable_case():
    tile_a = target_tile(7000, 3, 2000, 20000)
    tile_b = small_tile(7001)
    tile_c = target_tile(7002, 2, 2000, 20000)
    tile_d = small_tile(7003)
    items = []
    items += tile_beats(tile_a.cells, length=500, last=False, user=True)
    items.append(ENABLE_EVENT)
    items += tile_beats(tile_a.cells, length=524, offset=500)
    items += tile_beats(tile_b.cells)
    items += tile_beats(tile_c.cells, length=300, last=False)
    items += tile_beats(tile_d.cells, user=True)
    items.append(END_OF_STREAM)
    return Case("disable", WORKLOAD_CONFIG, items, tiles=[tile_b, tile_d])


def backpressure_case():
    tiles = [target_tile(8000 + index, 10, ORDINARY_LOW, ORDINARY_HIGH) for index in range(18)]
    return good_tiles_case("backpressure", WORKLOAD_CONFIG, tiles)


def reset_after_case():
    tiles = [spike_tile(9000), spike_tile(9001)]
    return good_tiles_case("reset_after", model.Config(), tiles, reset_config=True)


def retest_case():
    template = retest_template()
    config = replace(WORKLOAD_CONFIG, k_minus_1=12, rise_delay=0, template=template)
    tiles = tie_tiles() + region_edge_tiles(template) + lane_tiles(template) + back_to_back_tiles()
    return good_tiles_case("retest", config, tiles)


# Four groups of four equal peaks, each cleared by one subtraction, and four single peaks in
# later rows. Twenty equal candidates fill the table with the first sixteen, so the singles are
# dropped into records whose amplitude ties the best entry.
TIE_GROUPS = [(8, 5), (26, 5), (44, 5), (8, 14)]
TIE_SINGLES = [(30, 22), (36, 24), (42, 26), (48, 28)]


def peaks_tile(peaks):
    cells = [[0] * model.WIDTH for _ in range(model.HEIGHT)]
    tile = Tile(cells)
    for x, y, amplitude in peaks:
        cells[y][x] = amplitude
        tile.targets.append((x, y, amplitude))
    return tile


def equal_peaks_tile(amplitude):
    groups = [(x, y) for x0, y0 in TIE_GROUPS
              for x, y in ((x0, y0), (x0 + 2, y0), (x0, y0 + 2), (x0 + 2, y0 + 2))]
    return peaks_tile([(x, y, amplitude) for x, y in groups + TIE_SINGLES])


# Sixteen equal peaks in row 10 fill the table after a weaker candidate at (2,10), which the
# sixteenth evicts; the equal peak at (50,10) is dropped behind them. The record of row 10 then
# spans from the weaker candidate, while its strongest candidate lies after the best entry.
ROW_TIE_WEAK = (2, 10)
ROW_TIE_PEAKS = [(x, 10) for x in range(6, 37, 2)] + [(50, 10), (30, 20)]
ROW_TIE_DETECTIONS = [(x, 10) for x in range(6, 37, 6)] + [(50, 10), (30, 20)]


def row_tie_tile(amplitude, weak):
    return peaks_tile([(*ROW_TIE_WEAK, weak)] + [(x, y, amplitude) for x, y in ROW_TIE_PEAKS])


def ties_case():
    config = model.Config(k_minus_1=3, template=[0xFFFF] * model.TEMPLATE_SIZE)
    tiles = [equal_peaks_tile(0xFFFF), equal_peaks_tile(30000),
             row_tie_tile(2000, 1000), row_tie_tile(0xFFFF, 30000)]
    return good_tiles_case("ties", config, tiles)


def ties_detections(index):
    return TIE_GROUPS + TIE_SINGLES if index < 2 else ROW_TIE_DETECTIONS


def column_case():
    config = replace(WORKLOAD_CONFIG, template=column_template())
    return good_tiles_case("column", config, column_tiles(config.template))


# checks

def positions(tile):
    return {(x, y) for x, y, _ in tile.targets}


def detected(result):
    return [(d.x, d.y) for d in result.detections]


def trailer_flags(result):
    return (result.recovered, result.inexact, result.uncertain)


def without_recovery(config, tile):
    return model.process_tile(replace(config, recovery_budget=0), tile.cells)


def check_found_targets(checks, name, tile, result, count):
    checks.expect(len(result.detections) == count,
                  f"{name}: {len(result.detections)} detections, expected {count}")
    stray = [p for p in detected(result) if p not in positions(tile)]
    checks.expect(not stray, f"{name}: detections away from every target {stray}")


def check_dense_sidelobes(checks, name, tile, result):
    bright_x, bright_y, _ = tile.targets[0]
    weak = {(x, y) for x, y, _ in tile.targets[1:]}
    inside = [c for c in result.pass_candidates if abs(c.x - bright_x) <= 4 and abs(c.y - bright_y) <= 4]
    checks.expect(len(inside) > model.TABLE_SIZE,
                  f"{name}: {len(inside)} qualified cells in the bright response, table not filled")
    dropped = {(c.x, c.y) for c in result.pass_drops}
    checks.expect(weak <= dropped, f"{name}: weak targets kept in the pass {sorted(weak - dropped)}")


def check_r1(checks, name, tile, result):
    strong_x, strong_y, _ = tile.targets[0]
    ripples = [c for c in result.pass_candidates
               if abs(c.x - strong_x) <= 6 and abs(c.y - strong_y) <= 6 and (c.x, c.y) != (strong_x, strong_y)]
    checks.expect(len(ripples) == 15, f"{name}: {len(ripples)} qualified ripples, expected 15")
    weak = {(x, y) for x, y, _ in tile.targets[1:]}
    dropped = {(c.x, c.y) for c in result.pass_drops}
    checks.expect(weak <= dropped, f"{name}: weak targets kept in the pass {sorted(weak - dropped)}")


def check_needs_recovery(checks, name, config, tile, result):
    checks.expect(result.recovered and not result.inexact,
                  f"{name}: flags RECOVERED {result.recovered} INEXACT {result.inexact}")
    reduced = without_recovery(config, tile)
    checks.expect(len(reduced.detections) < len(result.detections),
                  f"{name}: {len(reduced.detections)} detections without recovery, recovery not needed")


def check_no_residue(checks, name, config, tile, result):
    check_found_targets(checks, name, tile, result, len(tile.targets))
    bare = model.process_tile(replace(config, noise_floor=0, min_amp=0), tile.cells)
    stray = [p for p in detected(bare) if p not in positions(tile)]
    checks.expect(stray, f"{name}: no residue detection even without noise floor and minimum amplitude")


def check_case(checks, case, result):
    name = case.name
    config = case.config
    tiles = result.tiles

    if name in ("workload", "backpressure"):
        checks.expect(len(tiles) == len(case.tiles), f"{name}: {len(tiles)} tiles processed")
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, 8)
            checks.expect(not outcome.inexact, f"{name} tile {index}: INEXACT set")
        if name == "backpressure":
            checks.expect(len(result.beats) > 128, f"{name}: {len(result.beats)} beats, not above 128")
        else:
            check_dense_sidelobes(checks, "workload tile 3", case.tiles[3], tiles[3])
            check_needs_recovery(checks, "workload tile 3", config, case.tiles[3], tiles[3])
            check_r1(checks, "workload tile 5", case.tiles[5], tiles[5])
            check_needs_recovery(checks, "workload tile 5", config, case.tiles[5], tiles[5])

    elif name == "random":
        checks.expect(len(tiles) == 4, f"{name}: {len(tiles)} tiles processed")
        checks.expect(sum(len(t.detections) for t in tiles) > 0, f"{name}: no detection at all")

    elif name == "edges":
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, 8)
            found = detected(outcome)
            checks.expect(any(x in (2, 61) for x, _ in found) and any(y in (2, 29) for _, y in found),
                          f"{name} tile {index}: no detection on both a delay and a Doppler edge")
        corners = [p for t in tiles for p in detected(t) if p[0] in (2, 61) and p[1] in (2, 29)]
        checks.expect(len(corners) >= 2, f"{name}: {len(corners)} corner detections")
        checks.expect(config.max_extract > 8, f"{name}: MAX_EXTRACT does not test the limit of 8")

    elif name == "saturation":
        amplitudes = [d.amplitude for t in tiles for d in t.detections]
        checks.expect(amplitudes.count(0xFFFF) >= 2, f"{name}: fewer than two detections at 65535")
        checks.expect(all(t.saturated_products > 0 for t in tiles if t.detections),
                      f"{name}: a tile without a saturated product")
        checks.expect(all(t.zeroed_cells > 0 for t in tiles if t.detections),
                      f"{name}: a tile without a residual clipped at zero")
        check_found_targets(checks, f"{name} tile 0", case.tiles[0], tiles[0], 8)
        checks.expect(not tiles[1].detections and tiles[1].qualified == 0,
                      f"{name} tile 1: cells qualify on the bright background")

    elif name == "review":
        check_r1(checks, "review tile 0", case.tiles[0], tiles[0])
        check_needs_recovery(checks, "review tile 0", config, case.tiles[0], tiles[0])
        check_found_targets(checks, "review tile 0", case.tiles[0], tiles[0], 8)
        check_no_residue(checks, "review tile 1", config, case.tiles[1], tiles[1])
        check_no_residue(checks, "review tile 2", config, case.tiles[2], tiles[2])

    elif name == "inexact":
        checks.expect(all(t.inexact and t.recovered for t in tiles),
                      f"{name}: flags {[trailer_flags(t) for t in tiles]}")

    elif name == "framing":
        numbers = [(t.number, t.uncertain) for t in tiles]
        wanted = [(0, False), (2, False), (4, True), (0, False), (2, False), (0, False)]
        checks.expect(numbers == wanted, f"{name}: tile numbers {numbers}, expected {wanted}")
        checks.expect(result.framing == 5, f"{name}: {result.framing} framing errors, expected 5")
        checks.expect(result.discards == 1, f"{name}: {result.discards} discards, expected 1")
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, len(tile.targets))

    elif name == "disable":
        numbers = [(t.number, t.uncertain) for t in tiles]
        checks.expect(numbers == [(1, False), (0, False)], f"{name}: tile numbers {numbers}")
        checks.expect(result.framing == 1 and result.discards == 2,
                      f"{name}: {result.framing} framing errors and {result.discards} discards")
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, len(tile.targets))

    elif name == "retest":
        checks.expect(len(tiles) == len(case.tiles), f"{name}: {len(tiles)} tiles processed")
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            wanted = min(len(tile.targets), model.MAX_DETECTIONS)
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, wanted)
            checks.expect(not outcome.recovered, f"{name} tile {index}: RECOVERED set")
        for index in range(16):
            tie = [(x, y) for x, y, amplitude in case.tiles[index].targets if amplitude in (7000, 9000)]
            found = [p for p in detected(tiles[index]) if p in tie]
            checks.expect(found and found[0] == min(tie, key=lambda p: (p[1], p[0])),
                          f"{name} tile {index}: tie {tie} reported as {found}")
        checks.expect(None not in lane_amplitudes(config.template[LANE_COEFFICIENT]),
                      f"{name}: no amplitudes at a step of the lane product")
        for index in range(len(case.tiles) - len(BACK_TO_BACK_SLOTS), len(case.tiles)):
            pair = [target[:2] for target in case.tiles[index].targets[-2:]]
            passed = [(c.x, c.y) for c in tiles[index].pass_candidates]
            checks.expect(passed[-2:] == pair, f"{name} tile {index}: {pair} not the last two offers of the pass")

    elif name == "column":
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, 8)
            checks.expect(not outcome.recovered, f"{name} tile {index}: RECOVERED set")
            stray = [(c.x, c.y) for c in outcome.pass_candidates if (c.x, c.y) not in positions(tile)]
            checks.expect(not stray, f"{name} tile {index}: the response qualifies at {stray}")
            peaks = [target[:2] for target in tile.targets if target[2] > 0x8000]
            checks.expect(detected(outcome)[:2] == peaks, f"{name} tile {index}: peaks {peaks} not found first")

    elif name == "ties":
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            checks.expect(outcome.qualified == len(tile.targets),
                          f"{name} tile {index}: {outcome.qualified} qualified, expected {len(tile.targets)}")
            wanted = ties_detections(index)
            checks.expect(not outcome.inexact, f"{name} tile {index}: INEXACT set")
            checks.expect(detected(outcome) == wanted, f"{name} tile {index}: detections {detected(outcome)}, expected {wanted}")

    elif name == "reset_after":
        checks.expect(case.reset_config and config == model.Config(), f"{name}: not the reset configuration")
        numbers = [(t.number, t.uncertain) for t in tiles]
        checks.expect(numbers == [(0, False), (1, False)], f"{name}: tile numbers {numbers}")
        for index, (tile, outcome) in enumerate(zip(case.tiles, tiles)):
            check_found_targets(checks, f"{name} tile {index}", tile, outcome, len(tile.targets))


CASES = [workload_case, random_case, edges_case, saturation_case, review_case, inexact_case,
         framing_case, disable_case, backpressure_case, reset_after_case, retest_case, column_case,
         ties_case]


def write_case(case, result, folder):
    os.makedirs(folder, exist_ok=True)
    model.write_config(os.path.join(folder, "config.hex"), case.config, reset=case.reset_config)
    model.write_items(os.path.join(folder, "beats.hex"), case.items)
    model.write_expected(os.path.join(folder, "expected.hex"), result.beats)
    with open(os.path.join(folder, "summary.txt"), "w") as stream:
        stream.write(model.summary_text(result))


def reread(folder):
    config = model.read_config(os.path.join(folder, "config.hex"))
    replay = model.run_stream(config, model.read_items(os.path.join(folder, "beats.hex")))
    return replay.beats == model.read_expected(os.path.join(folder, "expected.hex"))


# sorter unit: bursts of windows and idle gaps, inputs changing in every cycle

SORTER_CYCLES = 400
SORTER_END = "F" * 88


def sorter_vectors(seed=9500):
    rng = random.Random(seed)
    pool = [rng.randrange(1 << 16) for _ in range(6)]
    pipeline = model.SorterPipeline()
    windows = []
    expected = []
    valid = False
    left = 0
    while len(windows) < SORTER_CYCLES:
        if left == 0:
            valid = not valid
            left = rng.choice([1, 1, 2, 3, 5, 8, 20, 40] if valid else [0, 1, 2, 3, 4, 5, 6, 9, 15])
            continue
        left -= 1
        cells = [rng.choice(pool) if rng.random() < 0.3 else rng.randrange(1 << 16) for _ in range(16)]
        side = rng.getrandbits(model.SORTER_SIDE_BITS)
        out_valid, stage = pipeline.clock(valid, cells, side)
        windows.append((valid, cells, side))
        expected.append((out_valid, stage))
    return windows, expected


def cell_digits(cells):
    return "".join(f"{cell:04X}" for cell in reversed(cells))


def write_sorter_case(folder):
    windows, expected = sorter_vectors()
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "windows.hex"), "w") as stream:
        stream.write(model.HEX_HEADER + "\n")
        for valid, cells, side in windows:
            stream.write(f"{int(valid):X}{side:023X}{cell_digits(cells)}\n")
        stream.write(SORTER_END + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as stream:
        stream.write(model.HEX_HEADER + "\n")
        for valid, stage in expected:
            if stage is None:
                stream.write(f"{int(valid):X}{0:023X}{0:064X}\n")
            else:
                cells, side = stage
                stream.write(f"{2 | int(valid):X}{side:023X}{cell_digits(cells)}\n")
        stream.write(SORTER_END + "\n")
    return windows, expected


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the CFAR block")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    checks = Checks()
    for build in CASES:
        case = build()
        result = model.run_stream(case.config, case.items)
        check_case(checks, case, result)

        folder = os.path.join(arguments.out, case.name)
        write_case(case, result, folder)
        checks.expect(reread(folder), f"{case.name}: files do not reproduce expected.hex")

        counts = " ".join(str(len(t.detections)) for t in result.tiles)
        print(f"{case.name}: {len(result.tiles)} tiles, detections {counts}, beats {len(result.beats)}")

    windows, expected = write_sorter_case(os.path.join(arguments.out, "sorter"))
    held = sum(1 for index in range(1, len(expected)) if expected[index][1] is not None and expected[index][1] is expected[index - 1][1])
    print(f"sorter: {len(windows)} cycles, {sum(valid for valid, _, _ in windows)} windows, outputs held in {held}")

    for failure in checks.failures:
        print(f"FAIL {failure}")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
