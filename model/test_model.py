# Reference model tests

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import assemble
import aukiview_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SOURCE = os.path.join(ROOT, "model", "programs", "tile.asm")
THRESHOLDS = (100, 50, 150, 200)

# Figures of the assembled tile program, by load mode
EXPECTED_MATCHING = {"plane": {"cycles_a_model": 402, "models_a_tile": 2},
                     "byte": {"cycles_a_model": 42, "models_a_tile": 16}}

results = {"passed": 0, "failed": 0}
failures = []


def check(name, function, *arguments):
    try:
        problems = function(*arguments)
    except Exception:
        problems = ["raised " + traceback.format_exc().strip().splitlines()[-1]]
    if problems:
        results["failed"] += 1
        failures.append(name)
        print(f"FAIL {name}")
        for problem in problems[:8]:
            print(f"     {problem}")
        if len(problems) > 8:
            print(f"     and {len(problems) - 8} more")
    else:
        results["passed"] += 1
        print(f"PASS {name}")
    sys.stdout.flush()


# Test data

def make_image(name, rng, models):
    if name == "random":
        return [[rng.randrange(256) for _ in range(128)] for _ in range(128)]
    if name == "zero":
        return [[0] * 128 for _ in range(128)]
    if name == "full":
        return [[255] * 128 for _ in range(128)]
    if name == "gradient":
        return [[(x + 2 * y) % 256 for x in range(128)] for y in range(128)]
    if name == "threshold":
        # pixels at the threshold and one either side
        edge = THRESHOLDS[0]
        return [[edge + rng.choice((-1, 0, 0, 1)) for _ in range(128)] for _ in range(128)]
    if name == "models":
        # every tile is a model, so one SAD is 0 and slots 3 and 12 tie
        image = [[0] * 128 for _ in range(128)]
        for tile in range(model.TILES):
            band, column = divmod(tile, 8)
            pixels = models[tile % 16]
            for y in range(16):
                for x in range(16):
                    image[16 * band + y][16 * column + x] = pixels[y][x]
        return image
    raise ValueError(name)


def make_models(rng):
    models = [[[rng.randrange(256) for _ in range(16)] for _ in range(16)] for _ in range(16)]
    models[1] = [[0] * 16 for _ in range(16)]
    models[2] = [[255] * 16 for _ in range(16)]
    models[4] = [row[:] for row in models[1]]
    models[12] = [row[:] for row in models[3]]
    return models


# Direct computation

def expected_record(image, tile, frame, models, count, threshold, row_lost=False):
    band, column = divmod(tile, 8)
    pixels = [image[16 * band + y][16 * column:16 * column + 16] for y in range(16)]
    binary = [[int(pixels[y][x] >= threshold) for x in range(16)] for y in range(16)]
    moment = {}
    for name, weight in (("m00", lambda x, y: 1), ("m10", lambda x, y: x),
                         ("m20", lambda x, y: x * x), ("m01", lambda x, y: y),
                         ("m11", lambda x, y: x * y), ("m02", lambda x, y: y * y)):
        moment[name] = sum(weight(x, y) * binary[y][x] for y in range(16) for x in range(16))

    sads = [sum(abs(pixels[y][x] - models[m][y][x]) for y in range(16) for x in range(16))
            for m in range(count)]
    slots = sads + [0] * (16 - count)
    best_sad = min(sads)
    best_model = sads.index(best_sad)

    words = [moment["m00"] + (moment["m10"] << 32),
             moment["m01"] + (moment["m20"] << 32),
             moment["m11"] + (moment["m02"] << 32)]
    for word in range(4):
        words.append(sum(slots[4 * word + n] << 16 * n for n in range(4)))
    words.append(tile + (row_lost << 7) + (frame % 256 << 8) + (count << 16) + (best_sad << 32)
                 + (best_model << 56))
    return words


def compare_frame(result, image, frame, models, count, threshold, flagged=()):
    problems = []
    if len(result.records) != model.TILES:
        return [f"{len(result.records)} records, expected {model.TILES}"]
    for tile, record in enumerate(result.records):
        expected = expected_record(image, tile, frame, models, count, threshold, tile in flagged)
        for word in range(8):
            if record[word] != expected[word]:
                problems.append(f"tile {tile} word {word}: model {record[word]:016x}, "
                                f"direct {expected[word]:016x}")
    return problems


def image_models(name):
    match = os.path.basename(name).split("_")
    return int(match[1][1:]), int(match[2].split(".")[0][1:])


# (a) records against direct computation

def records_agree(image_name, seed):
    rng = random.Random(seed)
    models = make_models(rng)
    image = make_image(image_name, rng, models)
    program = model.read_image(os.path.join(CASES, "program_d16_m16.hex"))
    result = model.run_frame(program, image, models, THRESHOLDS, mem_depth=16)
    return compare_frame(result, image, 0, models, 16, THRESHOLDS[0])


# (b) each program image at its depth

def program_at_depth(image_file, depth, seed):
    _, count = image_models(image_file)
    rng = random.Random(seed)
    models = make_models(rng)
    image = make_image("random", rng, models)
    program = model.read_image(os.path.join(CASES, image_file))
    result = model.run_frame(program, image, models, THRESHOLDS, mem_depth=depth)
    problems = compare_frame(result, image, 0, models, count, THRESHOLDS[0])
    print(f"     {image_file} at depth {depth}: {count} models, "
          f"{max(result.cycles)} cycles a tile")
    return problems


def second_frame():
    rng = random.Random(7)
    models = make_models(rng)
    program = model.read_image(os.path.join(CASES, "program_d16_m4.hex"))
    chip = model.Chip(program, 16, models, THRESHOLDS)
    problems = []
    for frame in range(2):
        image = make_image("random", rng, models)
        result = chip.run_frame(image)
        problems += compare_frame(result, image, frame, models, 4, THRESHOLDS[0])
    return problems


# (c) models matched per tile

def tile_cycles(depth, count):
    words, _ = assemble.assemble_file(SOURCE, {"DEPTH": depth, "MODELS": count})
    rng = random.Random(depth * 100 + count)
    models = make_models(rng)
    image = make_image("random", rng, models)
    result = model.run_frame(words, image, models, THRESHOLDS, mem_depth=depth, tiles=1)
    return result.tiles[0]


def models_per_tile(depth):
    mode = "byte" if depth >= 16 else "plane"
    expected = EXPECTED_MATCHING[mode]
    problems = []

    one = tile_cycles(depth, 1).cycles
    per_model = tile_cycles(depth, 2).cycles - one
    fitting = 0
    for count in range(1, 17):
        cycles = tile_cycles(depth, count).cycles
        if cycles != one + (count - 1) * per_model:
            problems.append(f"{count} models take {cycles} cycles, not "
                            f"{one} + {count - 1} x {per_model}")
        if cycles > model.TILE_BUDGET:
            break
        fitting = count
    fixed = one - per_model
    print(f"     depth {depth}: {mode} mode, {per_model} cycles a model, {fitting} models "
          f"a tile ({fixed + fitting * per_model} of {model.TILE_BUDGET} cycles, "
          f"{fixed} without matching)")

    if per_model != expected["cycles_a_model"]:
        problems.append(f"{per_model} cycles a model, expected {expected['cycles_a_model']}")
    if fitting != expected["models_a_tile"]:
        problems.append(f"{fitting} models a tile, expected {expected['models_a_tile']}")
    return problems


# (d) tile and load budgets

def budgets(image_file, depth):
    _, count = image_models(image_file)
    rng = random.Random(depth)
    models = make_models(rng)
    image = make_image("random", rng, models)
    program = model.read_image(os.path.join(CASES, image_file))
    result = model.run_frame(program, image, models, THRESHOLDS, mem_depth=depth)
    longest = max(tile.cycles for tile in result.tiles)
    load = max(tile.tile_load_cycles for tile in result.tiles)
    print(f"     {image_file} at depth {depth}: longest tile {longest} cycles, "
          f"tile load {load} cycles")
    problems = []
    if longest > model.TILE_BUDGET:
        problems.append(f"a tile takes {longest} cycles, over {model.TILE_BUDGET}")
    if load > model.TILE_LOAD_BUDGET:
        problems.append(f"a tile load takes {load} cycles, over {model.TILE_LOAD_BUDGET}")
    return problems


# (e) rows lost

def band_tiles(rows):
    return {8 * (row // 16) + column for row in rows for column in range(8)}


def lost_rows(rows, release_1_0):
    rng = random.Random(11)
    models = make_models(rng)
    image = make_image("random", rng, models)
    program = model.read_image(os.path.join(CASES, "program_d16_m4.hex"))
    result = model.run_frame(program, image, models, THRESHOLDS, mem_depth=16, lost_rows=rows,
                             release_1_0=release_1_0)
    flagged = set() if release_1_0 else band_tiles(rows)
    problems = compare_frame(result, image, 0, models, 4, THRESHOLDS[0], flagged)
    marked = sum(record[7] >> 7 & 1 for record in result.records)
    print(f"     rows {list(rows)}{' in release 1.0' if release_1_0 else ''}: {marked} records flagged")
    return problems


def lost_row_next_frame():
    rng = random.Random(12)
    models = make_models(rng)
    program = model.read_image(os.path.join(CASES, "program_d16_m4.hex"))
    chip = model.Chip(program, 16, models, THRESHOLDS)
    problems = []
    for frame, rows in enumerate(((127,), ())):
        image = make_image("random", rng, models)
        result = chip.run_frame(image, lost_rows=rows)
        problems += compare_frame(result, image, frame, models, 4, THRESHOLDS[0], band_tiles(rows))
    return problems


def lost_row_outside_frame():
    words, _ = assemble.assemble_text("wait_tile\nload tile base=0\nhalt\n")
    image = [[0] * 128 for _ in range(128)]
    try:
        model.run_frame(words, image, [], THRESHOLDS, mem_depth=12, lost_rows=(128,))
    except model.ModelError as error:
        return [] if "lost rows" in str(error) else [str(error)]
    return ["a lost row 128 was taken"]


# PE operations

def plane_of(function):
    return sum(1 << 16 * y + x for y in range(16) for x in range(16) if function(x, y))


def pe_operations():
    problems = []
    array = model.PeArray(12)
    pattern = plane_of(lambda x, y: (x * 7 + y * 3) % 5 < 2)
    array.memory[0] = pattern

    def run(text):
        words, _ = assemble.assemble_text(text)
        return array.execute(model.decode(words[0]), THRESHOLDS)

    def expect(name, got, function):
        wanted = plane_of(function)
        if got != wanted:
            problems.append(f"{name}: {got:064x}, expected {wanted:064x}")

    bit = lambda x, y: 0 <= x < 16 and 0 <= y < 16 and pattern >> 16 * y + x & 1
    expect("north", run("pe a=0 bsel=north lut=B"), lambda x, y: bit(x, y - 1))
    expect("south", run("pe a=0 bsel=south lut=B"), lambda x, y: bit(x, y + 1))
    expect("east", run("pe a=0 bsel=east lut=B"), lambda x, y: bit(x + 1, y))
    expect("west", run("pe a=0 bsel=west lut=B"), lambda x, y: bit(x - 1, y))
    expect("threshold", run("pe bsel=threshold b=10 lut=B"), lambda x, y: 50 >> 2 & 1)

    # mask, masked writes and the neighbour before the mask xor
    run("pe a=0 lut=A dest=mask")
    expect("mask", run("pe bsel=mask lut=B"), bit)
    run("pe lut=1 d=3 masked")
    expect("masked write", array.memory[3], bit)
    run("pe lut=0 dest=mask masked")
    expect("mask never masked", array.mask, lambda x, y: 0)
    run("pe a=0 lut=A dest=mask")
    expect("xor mask", run("pe a=3 bsel=west xor_mask lut=B"),
           lambda x, y: bit(x - 1, y) ^ bit(x, y))

    # depth limit
    run("pe lut=1 d=12")
    expect("write at depth", run("pe a=12 lut=A"), lambda x, y: 0)
    expect("read at depth", run("pe bsel=mem b=12 lut=B invert"), lambda x, y: 1)
    return problems


# Sequencer

LOOP_PROGRAM = """
start:
    wait_tile
    load tile base=0
    clear
    pe bsel=zero invert lut=B d=8
    loop counter=0 times=3
    loop counter=1 times=2
    sum kind=all a=8 lut=A
    endloop counter=1
    endloop counter=0
    record
    jump start
"""


def sequencer_loops():
    words, _ = assemble.assemble_text(LOOP_PROGRAM)
    image = [[0] * 128 for _ in range(128)]
    result = model.run_frame(words, image, [], THRESHOLDS, mem_depth=12, tiles=2)
    problems = []
    m00 = result.records[1][0] & model.MASK32
    if m00 != 6 * 256:
        problems.append(f"m00 {m00}, expected {6 * 256}")

    # wait, load, clear, pe, loop; 3 x (loop, 2 sums, endloops); record, jump
    cycles = 3 + 40 + 1 + 1 + 1 + 3 * (1 + 1 + 2 + 1 + 1) + 2 + 2 + 1 + 1 + 2
    tile = result.tiles[1]
    if (tile.cycles, tile.squashed) != (cycles, 6):
        problems.append(f"{tile.cycles} cycles and {tile.squashed} squashed, "
                        f"expected {cycles} and 6")
    return problems


def sequencer_halt():
    words, _ = assemble.assemble_text("wait_tile\nload tile base=0\nhalt\n")
    image = [[0] * 128 for _ in range(128)]
    try:
        model.run_frame(words, image, [], THRESHOLDS, mem_depth=12)
    except model.ModelError as error:
        return [] if "halted after 1 of 64" in str(error) else [str(error)]
    return ["a halted program completed the frame"]


def main():
    print("PE operations and sequencer")
    check("pe operations", pe_operations)
    check("sequencer loops", sequencer_loops)
    check("sequencer halt", sequencer_halt)

    print("(a) records against direct computation, depth 16, 16 models")
    for seed, name in enumerate(("random", "zero", "full", "gradient", "threshold", "models")):
        check(f"records {name}", records_agree, name, seed)
    check("records second frame", second_frame)

    print("(b) program images at their depths")
    for image_file, depth in (("program_d12_m1.hex", 12), ("program_d12_m2.hex", 12),
                              ("program_d12_m2.hex", 15), ("program_d16_m1.hex", 16),
                              ("program_d16_m4.hex", 16), ("program_d16_m16.hex", 16),
                              ("program_d20_m16.hex", 20)):
        check(f"sad {image_file} depth {depth}", program_at_depth, image_file, depth, depth)

    print("(c) models matched per tile")
    for depth in range(12, 21):
        check(f"models per tile depth {depth}", models_per_tile, depth)

    print("(d) tile and load budgets")
    for image_file, depth in (("program_d12_m2.hex", 12), ("program_d16_m16.hex", 16),
                              ("program_d20_m16.hex", 20)):
        check(f"budgets {image_file} depth {depth}", budgets, image_file, depth)

    print("(e) rows lost")
    check("lost row 20", lost_rows, (20,), False)
    check("lost rows 15, 16 and 127", lost_rows, (15, 16, 127), False)
    check("two lost rows in band 3", lost_rows, (48, 63), False)
    check("lost row 20 in release 1.0", lost_rows, (20,), True)
    check("lost row 127, then a whole frame", lost_row_next_frame)
    check("lost row outside the frame", lost_row_outside_frame)

    if failures:
        print("failed: " + ", ".join(failures))
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
