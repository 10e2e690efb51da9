diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 """Latur-SC test vector generator"""
+import copy
 import math
 import os
 import random
@@ -8,7 +9,7 @@
 
 from latur_sc_model import (PIXELS_PER_BEAT, TAG_FULL, TAG_RECT, Geometry, Plane, Rectangle,  # noqa: E402
                             StreamModel, arctangent, config_header, full_packet, map_pixel, reciprocal,
-                            rect_packet, tile_packet)
+                            rect_packet, run_stream, tile_packet)
 from reference_set import (ANGLE_OFFSET, ANGLE_SCALE, BENCH_WINDOWS, POSITION_ONE, check_cut,  # noqa: E402
                            cut_window, plane_stream, random_sample, reference_geometry,
                            reference_planes, reference_sample, tile_origin)
@@ -117,7 +118,8 @@
                          rectangle.first_row + rectangle.height // 2)
 
 
-def case_random():
+def case_random(backgrounds=None):
+    """Random jobs, with each plane's background drawn from a second generator when one is given."""
     rng = random.Random(20261224)
     beats = []
     plane = None
@@ -128,6 +130,8 @@
         new_plane = plane is None or rng.random() < 0.12
         if new_plane:
             plane = random_plane(rng)
+            if backgrounds is not None:
+                plane = plane.with_background(backgrounds.choice((0x00, 0xFF, backgrounds.randrange(1, 255))))
         reuse = int(recent is not None and rng.random() < 0.7)
 
         # Prefer rectangles whose centre lies in the tile, with a few that miss it
@@ -191,7 +195,7 @@
     return high
 
 
-def index_edge_jobs(geometry):
+def index_edge_jobs(geometry, background=0):
     """Rows of pixels that step finely across the high and low index limits."""
     beats = []
     depth = 64 * POSITION_ONE
@@ -201,19 +205,19 @@
     x_high = bisect_axis(lambda x: (x, 0, depth), geometry, "bi", 63 * 64 - 2, 0, depth)
     x_low = bisect_axis(lambda x: (x, 0, depth), geometry, "bi", 0 - 2, -depth, 0)
     for x_start, tile_beam in ((x_high, 56), (x_low, 0)):
-        plane = Plane(geometry, (x_start - 4 * step, 0, depth), (step, 0, 0), (0, 4 * step, 0))
+        plane = Plane(geometry, (x_start - 4 * step, 0, depth), (step, 0, 0), (0, 4 * step, 0), background)
         beats += job(Rectangle(0, 0, 48, 3), tile_beam, 28, 0, plane)
 
     # Elevation index across 63.0 and 0.0
     y_high = bisect_axis(lambda y: (0, y, depth), geometry, "ei", 63 * 64 - 2, 0, depth)
     y_low = bisect_axis(lambda y: (0, y, depth), geometry, "ei", 0 - 2, -depth, 0)
     for y_start, tile_elev in ((y_high, 56), (y_low, 0)):
-        plane = Plane(geometry, (0, y_start - 4 * step, depth), (0, step, 0), (4 * step, 0, 0))
+        plane = Plane(geometry, (0, y_start - 4 * step, depth), (0, step, 0), (4 * step, 0, 0), background)
         beats += job(Rectangle(0, 0, 48, 3), 28, tile_elev, 0, plane)
 
     # Range index across 127.0 on the centre line
     z_far = bisect_axis(lambda z: (0, 0, z), geometry, "ri", 127 * 64 - 2, 100 * POSITION_ONE, 130 * POSITION_ONE)
-    plane = Plane(geometry, (0, 0, z_far - 4 * 16), (0, 0, 16), (4 * step, 0, 0))
+    plane = Plane(geometry, (0, 0, z_far - 4 * 16), (0, 0, 16), (4 * step, 0, 0), background)
     beats += job(Rectangle(0, 0, 48, 3), 28, 28, 0, plane)
     return beats
 
@@ -787,6 +791,214 @@
     return a, b
 
 
+# Background value
+
+def edge_row_plane(background, left=-40, depth=64):
+    """Rows at one depth that run from outside the low beam edge into the volume, past tile (0, 28)."""
+    return Plane(reference_geometry(), position(left, 0, depth), (PITCH, 0, 0), (0, PITCH, 0), background)
+
+
+def corner_row_plane(background, x=38, y=30):
+    """Rows that enter the volume through the high beam edge and leave it through the high elevation edge.
+
+    Each row crosses tile (56, 56) in between, so a job starts and ends with pixels outside the volume.
+    """
+    return Plane(reference_geometry(), position(x, y, 64), (-2 * PITCH, 2 * PITCH, 0), (0, 0, PITCH), background)
+
+
+def pixel_classes(plane, rectangle, tile_beam, tile_elev):
+    """Classes of the pixels of one job in raster order: outside, tile or off (inside but not in the tile)."""
+    classes = []
+    for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
+        for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
+            m = map_pixel(*plane.position(column, row), plane.geometry, tile_beam, tile_elev)
+            classes.append("tile" if m["in_tile"] else "off" if m["inside"] else "outside")
+    return classes
+
+
+def require_classes(plane, rectangle, tile_beam, tile_elev, *wanted):
+    classes = pixel_classes(plane, rectangle, tile_beam, tile_elev)
+    for name in wanted:
+        assert name in classes, (rectangle, name)
+    return classes
+
+
+def background_sequence(rng, count):
+    """Background values with 0 and 255 among them and no value twice in a row."""
+    values = []
+    previous = None
+    for number in range(count):
+        if number % 7 == 1:
+            value = 0x00
+        elif number % 7 == 4:
+            value = 0xFF
+        else:
+            value = rng.randrange(1, 255)
+        if value == previous:
+            value ^= 0x5A
+        values.append(value)
+        previous = value
+    return values
+
+
+def case_background_values():
+    geometry = reference_geometry()
+    beats = []
+
+    # Outside, in the tile and off the tile at BG 255, then RECT jobs on the same plane
+    plane = edge_row_plane(0xFF)
+    require_classes(plane, Rectangle(0, 0, 64, 3), 0, 28, "outside", "tile", "off")
+    beats += job(Rectangle(0, 0, 64, 3), 0, 28, 0, plane, random_sample(700))
+    beats += job(Rectangle(0, 3, 63, 2), 0, 28, 1)
+    require_classes(plane, Rectangle(5, 0, 50, 2), 0, 21, "outside", "off")
+    beats += job(Rectangle(5, 0, 50, 2), 0, 21, 0, None, random_sample(701))
+
+    # The same plane at BG 0 gives the release 1.0 output
+    beats += job(Rectangle(0, 0, 61, 1), 0, 21, 1, plane.with_background(0x00))
+
+    # Other values at other depths, with new tiles and reuse
+    for number, background in enumerate((0x01, 0x80, 0x7F, 0xA5)):
+        shifted = edge_row_plane(background, left=-42 + number, depth=58 + 2 * number)
+        require_classes(shifted, Rectangle(0, 0, 60 + number, 2), 0, 28, "outside", "tile")
+        beats += job(Rectangle(0, 0, 60 + number, 2), 0, 28, 0, shifted, random_sample(702 + number))
+        beats += job(Rectangle(0, 2, 13 + number, 1), 0, 28, 1)
+
+    # Jobs wholly outside the volume, with every partial last beat
+    outside = edge_row_plane(0x3C, left=-90)
+    assert set(pixel_classes(outside, Rectangle(0, 0, 37, 2), 0, 28)) == {"outside"}
+    beats += job(Rectangle(0, 0, 37, 1), 0, 28, 0, outside, random_sample(706))
+    for width in (1, 2, 3, 6):
+        beats += job(Rectangle(0, 1, width, 1), 0, 28, 1)
+
+    # Pixels at and behind the apex, beyond 2^22, and at ratios across 2
+    behind = Plane(geometry, position(-2, -1, -40), (PITCH // 4, 0, 0), (0, 0, 8 * PITCH), 0xC7)
+    beats += job(Rectangle(0, 0, 33, 21), 28, 28, 0, behind, random_sample(707))
+    require_classes(behind, Rectangle(0, 20, 33, 2), 28, 28, "outside", "off")
+    beats += job(Rectangle(0, 20, 33, 2), 28, 28, 1)
+    far = 1 << 22
+    for number, (origin, step) in enumerate((((far - 8 * 256, 0, 64 * POSITION_ONE), (256, 0, 0)),
+                                             ((0, far - 8 * 256, 64 * POSITION_ONE), (0, 256, 0)),
+                                             ((0, 0, far - 8 * 256), (0, 0, 256)))):
+        beats += job(Rectangle(0, 0, 16, 2), 28, 28, 1, Plane(geometry, origin, step, (512, 512, 0), 0x31 + number))
+    for number, (origin, step) in enumerate(((position(60, 0, 32), (PITCH, 0, 0)),
+                                             (position(0, 60, 32), (0, PITCH, 0)))):
+        beats += job(Rectangle(0, 0, 32, 1), 28, 28, 1, Plane(geometry, origin, step, (0, 0, PITCH), 0xE0 + number))
+
+    # Axis lengths of 1 and 0, where no pixel is inside, and of 2 samples in range
+    for counts, background in (((1, 64, 128), 0x21), ((64, 0, 128), 0x42), ((64, 64, 2), 0x84)):
+        short_axis = Plane(reference_geometry(*counts), position(0, 0, 1 / 16), (0, 0, POSITION_ONE // 16),
+                           (PITCH, 0, 0), background)
+        beats += job(Rectangle(0, 0, 31, 2), 28, 28, 1, short_axis)
+
+    # Indices across 0.0, 62.98, 63.0 and 127.0, where the pixel at the limit takes BG
+    beats += index_edge_jobs(geometry, 0xD2)
+
+    # Tiles in error, short, long and of one beat, with pixels outside the volume
+    plane = edge_row_plane(0x9C)
+    beats += job(Rectangle(0, 0, 64, 2), 0, 28, 0, plane, random_sample(710))
+    beats += job(Rectangle(0, 0, 64, 2), 0, 28, 0, None, random_sample(711))
+    beats += rect_packet(Rectangle(0, 2, 64, 2), 0, 28, 0)
+    short_tile = tile_packet(random_sample(712), 0, 28)[:300]
+    short_tile[-1] = (0, 1, short_tile[-1][2])
+    beats += short_tile
+    beats += job(Rectangle(0, 4, 29, 1), 0, 28, 1)
+    beats += job(Rectangle(0, 5, 64, 1), 0, 28, 1, edge_row_plane(0x66))
+    beats += rect_packet(Rectangle(0, 0, 64, 3), 0, 28, 0)
+    long_tile = tile_packet(random_sample(713), 0, 28)
+    long_tile[-1] = (0, 0, long_tile[-1][2])
+    long_tile += [(0, int(n == 3), 0x3C3C << (16 * n)) for n in range(4)]
+    beats += long_tile
+    beats += job(Rectangle(0, 3, 30, 1), 0, 28, 1)
+    beats += rect_packet(Rectangle(0, 1, 64, 1), 0, 28, 0)
+    beats += [(0, 1, tile_packet(random_sample(715), 0, 28)[0][2])]
+
+    # FULL packets without pixels between two planes
+    beats += job(Rectangle(0, 0, 0, 3), 0, 28, 1, edge_row_plane(0x11))
+    beats += job(Rectangle(0, 0, 5, 0), 0, 28, 1, edge_row_plane(0x12))
+    beats += job(Rectangle(0, 0, 27, 1), 0, 28, 1, edge_row_plane(0x22))
+
+    # Malformed FULL packets with a BG field leave no plane, so the RECT after each is dropped
+    bad = full_packet(edge_row_plane(0x99), Rectangle(0, 0, 20, 1), 0, 28, 1)
+    bad[2] = (1, 0, (bad[2][2] & ~(0xFF << 120)) | (0xC3 << 120))
+    beats += bad
+    beats += job(Rectangle(0, 0, 20, 1), 0, 28, 1)
+    short = full_packet(edge_row_plane(0x98), Rectangle(0, 0, 20, 1), 0, 28, 1)[:3]
+    short[2] = (1, 1, short[2][2])
+    beats += short
+    beats += job(Rectangle(0, 0, 20, 1), 0, 28, 1)
+    beats += job(Rectangle(0, 0, 23, 1), 0, 28, 1, edge_row_plane(0x44))
+
+    # A FULL packet while a tile is awaited is dropped, so the waiting job keeps BG 0x44
+    beats += rect_packet(Rectangle(0, 1, 40, 2), 0, 28, 0)
+    beats += full_packet(edge_row_plane(0xEE), Rectangle(0, 0, 20, 1), 0, 28, 1)
+    beats += tile_packet(random_sample(714), 0, 28)
+    beats += job(Rectangle(0, 3, 33, 1), 0, 28, 1)
+    return beats
+
+
+def case_background_flight():
+    rng = random.Random(20261226)
+    beats = []
+    values = background_sequence(rng, 64)
+    beats += job(Rectangle(0, 0, 18, 1), 56, 56, 0, corner_row_plane(values[0]), random_sample(720))
+    for number, background in enumerate(values[1:], start=1):
+        plane = corner_row_plane(background, 38 + (number % 3) / 4, 30 - (number % 2) / 4)
+        rectangle = Rectangle(0, number % 4, 19 + number % 5, 1 + number % 2)
+        classes = require_classes(plane, rectangle, 56, 56, "outside", "tile")
+        assert classes[0] == classes[-1] == classes[-2] == "outside", number
+
+        # Load a new tile now and then, and put a FULL packet without pixels before some planes
+        reuse = int(number % 9 != 4)
+        if number % 5 == 2:
+            empty = corner_row_plane(background ^ 0xFF)
+            beats += job(Rectangle(0, 0, 0, 1), 56, 56, 1, empty)
+        beats += job(rectangle, 56, 56, reuse, plane, random_sample(720 + number))
+
+        # Follow some planes with RECT jobs, which keep its BG
+        if number % 6 == 3:
+            beats += job(Rectangle(0, 2, rectangle.width - 1, 1), 56, 56, 1)
+            beats += job(Rectangle(0, 3, 3, 1), 56, 56, 1)
+    return beats
+
+
+def case_background_reset():
+    a = []
+    a += job(Rectangle(0, 0, 64, 3), 0, 28, 0, edge_row_plane(0x6B), random_sample(730))
+    a += job(Rectangle(0, 3, 64, 2), 0, 28, 1)
+    a += job(Rectangle(0, 0, 18, 1), 56, 56, 0, corner_row_plane(0x3A), random_sample(731))
+    require_classes(corner_row_plane(0x3A), Rectangle(0, 0, 20, 24), 56, 56, "outside", "tile")
+    a += job(Rectangle(0, 0, 20, 24), 56, 56, 1)
+    a += full_packet(edge_row_plane(0xE1), Rectangle(0, 0, 64, 3), 0, 28)[:2]
+
+    # After reset the first beat is a FULL header with another BG
+    b = job(Rectangle(0, 0, 64, 3), 0, 28, 0, edge_row_plane(0x1E), random_sample(732))
+    b += job(Rectangle(0, 3, 64, 2), 0, 28, 1)
+    b += job(Rectangle(0, 0, 18, 2), 56, 56, 0, corner_row_plane(0x00), random_sample(733))
+    b += job(Rectangle(0, 0, 20, 1), 56, 56, 1, corner_row_plane(0xFF))
+    return a, b
+
+
+def case_background_random():
+    return case_random(random.Random(20261227))
+
+
+def check_chaining(first_cases, background_cases):
+    """Each background case gives its own output after any case that ends between packets with no tile awaited."""
+    followed = []
+    for first_name, first_beats in first_cases:
+        model = StreamModel()
+        model.feed(first_beats)
+        if model.packet is not None or model.waiting_job is not None:
+            continue
+        for name, beats in background_cases:
+            chained = copy.deepcopy(model)
+            mark = len(chained.output)
+            chained.feed(beats)
+            assert chained.output[mark:] == run_stream(beats), (first_name, name)
+        followed.append(first_name)
+    print("  every background case gives its own output after " + ", ".join(followed), flush=True)
+
+
 # Files
 
 def in_line(beat):
@@ -799,15 +1011,47 @@
     return "%012x" % ((1 << 47) | (tuser << 37) | (tlast << 36) | (keep << 32) | data)
 
 
-def write_case(name, beats):
+def outside_flags(job_record):
+    """Whether each pixel of a job lies outside the volume, in raster order."""
+    rectangle = job_record.rectangle
+    flags = []
+    for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
+        for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
+            m = map_pixel(*job_record.plane.position(column, row), job_record.plane.geometry, 0, 0)
+            flags.append(not m["inside"])
+    return flags
+
+
+def background_figures(model):
+    """Pixels that take BG, the distinct values they show, and the plane changes right after such a pixel."""
+    outside = 0
+    values = set()
+    changes = 0
+    previous = None
+    for job_record in model.jobs:
+        flags = outside_flags(job_record)
+        if not flags:
+            continue
+        outside += sum(flags)
+        if any(flags):
+            values.add(job_record.plane.background)
+        if (previous is not None and previous[0] is not job_record.plane and previous[1]
+                and previous[0].background != job_record.plane.background):
+            changes += 1
+        previous = (job_record.plane, flags[-1])
+    return {"outside": outside, "values": len(values), "changes": changes}
+
+
+def write_case(name, beats, origin=None):
     model = StreamModel()
     model.feed(beats)
     if model.packet is not None:
         print(f"  {name}: input ends inside a packet")
+    first_line = f"// {name}: {origin}\n" if origin else ""
     with open(os.path.join(CASES_DIR, name + ".in.hex"), "w") as handle:
-        handle.write("".join(in_line(beat) + "\n" for beat in beats))
+        handle.write(first_line + "".join(in_line(beat) + "\n" for beat in beats))
     with open(os.path.join(CASES_DIR, name + ".out.hex"), "w") as handle:
-        handle.write("".join(out_line(beat) + "\n" for beat in model.output))
+        handle.write(first_line + "".join(out_line(beat) + "\n" for beat in model.output))
 
     # Check the output against the jobs
     pixels = sum(len(job_record.pixels) for job_record in model.jobs)
@@ -829,6 +1073,10 @@
     print("  %-14s beats in %6d  beats out %6d  jobs %4d  pixels %6d  FULL %2d  dropped %3d  TUSER jobs %3d"
           % (name, stats["beats_in"], stats["beats_out"], stats["jobs"], stats["pixels"],
              stats["planes"], stats["dropped"], stats["error_jobs"]), flush=True)
+    if origin:
+        stats.update(background_figures(model))
+        print("  %-14s pixels at BG %5d  BG values %3d  plane changes after a pixel at BG %3d"
+              % ("", stats["outside"], stats["values"], stats["changes"]), flush=True)
     return stats
 
 
@@ -843,6 +1091,15 @@
     ("reset_clean", case_reset_clean),
 ]
 
+BACKGROUND_CASES = [
+    ("background_values", case_background_values),
+    ("background_flight", case_background_flight),
+    ("background_reset", case_background_reset),
+    ("background_random", case_background_random),
+]
+
+BACKGROUND_ORIGIN = "written by the release 1.1 copy of model/gen_cases.py from the reference model"
+
 DESCRIPTIONS = {
     "workload": "Bench windows of the five reference planes in one stream, input offered every cycle.",
     "random": "Random planes, geometry, rectangles and tile origins (seed 20261224), random reuse, "
@@ -870,6 +1127,27 @@
                    "then sends a FULL packet with its tile.",
     "reset_clean.a": "Traffic that stops in the middle of a FULL packet.",
     "reset_clean.b": "After reset the source starts cleanly with a FULL packet and its tile.",
+    "background_values": "BG 0xFF, 0x00, 0x01, 0x80, 0x7F and 0xA5 on rows that cross the low beam edge past a "
+                         "tile at that edge, so that one job holds pixels outside the volume, in the tile and "
+                         "off the tile, then RECT jobs with and without reuse on each plane. Jobs wholly "
+                         "outside the volume with every partial last beat, pixels at and behind the apex, "
+                         "beyond 2^22 and at ratios across 2, axis lengths of 0, 1 and 2, indices across 0.0, "
+                         "62.98, 63.0 and 127.0, tiles in error of 300 beats, of one beat and without tlast on "
+                         "beat 511, a FULL packet that reuses a tile in error, FULL packets without pixels "
+                         "between two planes, malformed FULL packets with a BG field, and a FULL packet "
+                         "dropped while a tile is awaited.",
+    "background_flight": "Sixty-four FULL packets in a row, each with a BG other than the one before, on rows "
+                         "that enter the volume through the high beam edge, cross tile (56, 56) and leave "
+                         "through the high elevation edge, so that every job starts and ends outside the "
+                         "volume. Most reuse the tile, so the next FULL header is taken as soon as the last "
+                         "group has issued. FULL packets without pixels come between some planes, and RECT "
+                         "jobs follow others.",
+    "background_reset.a": "Two planes at BG 0x6B and 0x3A with pixels outside the volume, a long last job, then "
+                          "the header and beat 1 of a FULL packet at BG 0xE1.",
+    "background_reset.b": "After reset the first beat is the header of a FULL packet at BG 0x1E, followed by "
+                          "planes at BG 0x00 and 0xFF.",
+    "background_random": "The random case with a BG for each plane from a second generator (seed 20261227), "
+                         "0x00 and 0xFF among them.",
 }
 
 
@@ -887,7 +1165,7 @@
     return budget.grid_table(header, rows)
 
 
-def write_readme(results):
+def write_readme(results, background_results):
     lines = []
     lines.append("Test vectors")
     lines.append("============")
@@ -967,28 +1245,91 @@
     lines.append(rst_table(["Lanes", "Cycles", "Pixels per lane cycle", "Conflict cycles",
                             "Cycles with conflicts", "Pixels per lane cycle with conflicts"], rows))
     lines.append("")
+    lines.append("Background cases")
+    lines.append("----------------")
+    lines.append("")
+    lines.append("Release 1.1 adds the background value BG in bits [79:72] of beat 1 of a FULL packet. Every")
+    lines.append("pixel of the plane that lies outside the volume takes it (the specification, sections")
+    lines.append("Configuration packet and Inside the volume). The cases below are generated by the release")
+    lines.append("1.1 generator, the copy of ``model/gen_cases.py`` that the build patches with")
+    lines.append("``eco/background/rtl.patch`` and ``eco/background/verification.patch`` into")
+    lines.append("``build/background/src/model``. From the project root you write every case of this folder")
+    lines.append("with")
+    lines.append("")
+    lines.append(".. code-block:: text")
+    lines.append("")
+    lines.append("   python3 build/background/src/model/gen_cases.py tests/cases")
+    lines.append("")
+    lines.append("The release 1.0 cases and the tables above come out unchanged, because no release 1.0 case")
+    lines.append("has a FULL packet with a nonzero BG field. Each background file names its origin in its")
+    lines.append("first line. Only the release 1.1 bench (``eco/background/design.json``) runs these cases.")
+    lines.append("The release 1.0 bench does not read them.")
+    lines.append("")
+    lines.append("The release 1.1 bench runs the background cases after the release 1.0 case of a run, in the")
+    lines.append("same stream and without a reset (``+then=CASE,CASE``). Every background case starts with a")
+    lines.append("FULL packet that brings its own tile, so its expected output holds after any traffic that")
+    lines.append("ends between packets with no tile awaited. The generator checks this after every case of")
+    lines.append("this folder that ends so. ``+then_reset=CASE`` adds a second reset after the chained cases,")
+    lines.append("which starts within 8 cycles after their last input beat is accepted, and then offers")
+    lines.append("``CASE`` from its first beat in the first cycle after ``rst_n`` rises. The background_reset")
+    lines.append("case is meant for this, with ``.a`` chained and ``.b`` after the reset.")
+    lines.append("")
+    lines.append("The background_flight case is meant for runs with ``m_axis_tready`` held low for long")
+    lines.append("periods and for runs without back-pressure. Held output keeps finished pixels of the old")
+    lines.append("plane in the pixel queue when the next FULL packet loads its BG. Without back-pressure the")
+    lines.append("next FULL header is taken as soon as the last group of the old plane has issued at stage A,")
+    lines.append("so the new BG is loaded while that group, which lies outside the volume, is still in the")
+    lines.append("gather network. ``+require_full_held=N`` fails a run unless at least N FULL packets end")
+    lines.append("while an output beat is held (``m_axis_tvalid`` high and ``m_axis_tready`` low). Such a")
+    lines.append("packet has loaded its BG while a beat of an earlier job waited at the port, so the count")
+    lines.append("shows at the ports that the held case was reached.")
+    lines.append("")
+    rows = []
+    for stats in background_results:
+        rows.append([stats["name"], DESCRIPTIONS[stats["name"]], stats["beats_in"], stats["beats_out"],
+                     stats["jobs"], stats["pixels"], stats["planes"], stats["outside"], stats["values"],
+                     stats["changes"], stats["dropped"], stats["error_jobs"]])
+    lines.append(rst_table(["Case", "Contents", "Beats in", "Beats out", "Jobs", "Pixels", "Planes loaded",
+                            "Pixels at BG", "BG values", "Plane changes after a pixel at BG",
+                            "Dropped packets", "Jobs with TUSER"], rows))
+    lines.append("")
     path = os.path.join(CASES_DIR, "README.rst")
     with open(path, "w") as handle:
         handle.write("\n".join(lines))
     print(f"wrote {os.path.normpath(path)}")
 
 
-def main():
-    os.makedirs(CASES_DIR, exist_ok=True)
+def build_cases(cases, origin=None):
     results = []
-    for name, builder in CASES:
+    segments = []
+    for name, builder in cases:
         print(f"case {name}", flush=True)
         built = builder()
         if isinstance(built, tuple):
-            results.append(write_case(name + ".a", built[0]))
-            results.append(write_case(name + ".b", built[1]))
+            named = [(name + ".a", built[0]), (name + ".b", built[1])]
         else:
-            results.append(write_case(name, built))
+            named = [(name, built)]
+        for segment_name, beats in named:
+            results.append(write_case(segment_name, beats, origin))
+            segments.append((segment_name, beats))
+    return results, segments
+
+
+def main():
+    # Write into the folder given, else into tests/cases beside this model
+    global CASES_DIR
+    if len(sys.argv) > 1:
+        CASES_DIR = os.path.abspath(sys.argv[1])
+    os.makedirs(CASES_DIR, exist_ok=True)
+
+    results, segments = build_cases(CASES)
     check_workload(results[0])
     check_geometry()
-    print(f"wrote {len(results)} vector pairs to {os.path.normpath(CASES_DIR)}")
-    write_readme(results)
-    return results
+    background_results, background_segments = build_cases(BACKGROUND_CASES, BACKGROUND_ORIGIN)
+    check_chaining(segments + background_segments, background_segments)
+    print(f"wrote {len(results) + len(background_results)} vector pairs to {os.path.normpath(CASES_DIR)}")
+    write_readme(results, background_results)
+    return results + background_results
 
 
 if __name__ == "__main__":
diff -ruN a/model/latur_sc_model.py b/model/latur_sc_model.py
--- a/model/latur_sc_model.py
+++ b/model/latur_sc_model.py
@@ -210,13 +210,17 @@
 
 
 class Plane:
-    """Plane registers of a FULL packet: geometry, origin and the column and row steps."""
+    """Plane registers of a FULL packet: geometry, origin, the column and row steps and the background value."""
 
-    def __init__(self, geometry, origin, column_step, row_step):
+    def __init__(self, geometry, origin, column_step, row_step, background=0):
         self.geometry = Geometry.from_any(geometry)
         self.origin = tuple(value & POSITION_MASK for value in origin)
         self.column_step = tuple(value & POSITION_MASK for value in column_step)
         self.row_step = tuple(value & POSITION_MASK for value in row_step)
+        self.background = background & 0xFF
+
+    def with_background(self, background):
+        return Plane(self.geometry, self.origin, self.column_step, self.row_step, background)
 
     def position(self, column, row):
         return tuple((o + column * u + row * v) & POSITION_MASK
@@ -259,11 +263,12 @@
     return word
 
 
-def config_plane_word(tag, count, scale, offset, vector):
+def config_plane_word(tag, count, scale, offset, vector, background=0):
     word = (tag & 0xFF) << 120
     word |= (count & 0xFF) << 112
     word |= (scale & 0xFFFF) << 96
     word |= (offset & 0xFFFF) << 80
+    word |= (background & 0xFF) << 72
     word |= (vector[2] & POSITION_MASK) << 48
     word |= (vector[1] & POSITION_MASK) << 24
     word |= vector[0] & POSITION_MASK
@@ -275,7 +280,7 @@
     g = plane.geometry
     words = [
         config_header(TAG_FULL, rectangle, tile_beam, tile_elev, reuse),
-        config_plane_word(0xC1, g.beam_count, g.beam_scale, g.beam_offset, plane.origin),
+        config_plane_word(0xC1, g.beam_count, g.beam_scale, g.beam_offset, plane.origin, plane.background),
         config_plane_word(0xC2, g.elev_count, g.elev_scale, g.elev_offset, plane.column_step),
         config_plane_word(0xC3, g.range_count, g.range_scale, g.range_offset, plane.row_step),
     ]
@@ -314,6 +319,10 @@
             (word & POSITION_MASK, (word >> 24) & POSITION_MASK, (word >> 48) & POSITION_MASK))
 
 
+def decode_background(word):
+    return (word >> 72) & 0xFF
+
+
 class UnknownSample(Exception):
     """A job read a tile word that was never written since the model started."""
 
@@ -462,7 +471,8 @@
             vectors.append(vector)
         geometry = Geometry(scales[0], offsets[0], scales[1], offsets[1], scales[2], offsets[2],
                             counts[0], counts[1], counts[2])
-        self.plane = Plane(geometry, vectors[0], vectors[1], vectors[2])
+        background = decode_background(self.config_words[1])
+        self.plane = Plane(geometry, vectors[0], vectors[1], vectors[2], background)
         self.planes_loaded += 1
         self.add_job(decode_header(self.config_words[0]), self.plane)
 
@@ -518,7 +528,7 @@
                 x, y, z = job.plane.position(column, row)
                 m = map_pixel(x, y, z, job.plane.geometry, tile.tile_beam, tile.tile_elev)
                 if not m["inside"]:
-                    job.pixels.append(0)
+                    job.pixels.append(job.plane.background)
                     continue
                 if not m["in_tile"]:
                     job.out_of_tile = True
diff -ruN a/tb/latur_sc_tb.sv b/tb/latur_sc_tb.sv
--- a/tb/latur_sc_tb.sv
+++ b/tb/latur_sc_tb.sv
@@ -71,14 +71,30 @@
   int pause_beat = -1;
   int pause_cycles = 0;
   int hold_limit = 0;
+  string then_names = "";
+  string then_reset_name = "";
+  int require_full_held = 0;
 
-  // Case data, segment a before a reset and segment b after it
+  // Case data, segment a before a reset, segment b after it and segment c after a second reset
   logic [135:0] input_a [INPUT_DEPTH];
   logic [135:0] input_b [INPUT_DEPTH];
+  logic [135:0] input_c [INPUT_DEPTH];
   logic [47:0] expected_a [OUTPUT_DEPTH];
   logic [47:0] expected_b [OUTPUT_DEPTH];
-  int input_count [2];
-  int expected_count [2];
+  logic [47:0] expected_c [OUTPUT_DEPTH];
+  int input_count [3];
+  int expected_count [3];
+
+  // Cases chained without reset onto the last segment fed before the second reset
+  localparam int CHAIN_LIMIT = 4;
+  int chain_count = 0;
+  int chained_segment = 0;
+  string chain_name [CHAIN_LIMIT];
+  int chain_first_output [CHAIN_LIMIT];
+  int chain_first_input = 0;
+  int final_segment = 0;
+  bit second_reset_pending = 1'b0;
+  int second_reset_delay = 0;
 
   // Run state
   int cycle = 0;
@@ -98,7 +114,7 @@
   int stall_left = 0;
   bit stall_low = 1'b0;
   logic [31:0] random_state = 32'd1;
-  bit segment_b_due = 1'b0;
+  bit next_segment_due = 1'b0;
   bit accepted = 1'b0;
   event never;
 
@@ -122,6 +138,12 @@
   int hold_cycles = 0;
   int longest_hold = 0;
 
+  // FULL packets of the +then and +then_reset cases, and those whose last beat is taken while an
+  // output beat is held
+  bit packet_full = 1'b0;
+  int full_packets = 0;
+  int full_held = 0;
+
   // Held output beat of the previous cycle
   bit previous_rst_n = 1'b0;
   bit previous_held = 1'b0;
@@ -144,24 +166,39 @@
   function automatic logic [135:0] input_beat(int which, int index);
     if (which == 0)
       return input_a[index];
-    return input_b[index];
+    if (which == 1)
+      return input_b[index];
+    return input_c[index];
   endfunction
 
   function automatic logic [47:0] expected_beat(int which, int index);
     if (which == 0)
       return expected_a[index];
-    return expected_b[index];
+    if (which == 1)
+      return expected_b[index];
+    return expected_c[index];
   endfunction
 
   // Name the segment in messages
   function automatic string segment_label(int which);
-    if (reset_mode == "none")
+    if (final_segment == 0)
       return case_name;
     if (which == 0)
       return $sformatf("%s (before reset)", case_name);
+    if (which == 2 || reset_mode == "none")
+      return $sformatf("%s (after reset)", then_reset_name);
     return $sformatf("%s (after reset)", after_name);
   endfunction
 
+  // Name an output beat, by its chained case where it belongs to one
+  function automatic string output_label(int which, int index);
+    for (int k = chain_count - 1; k >= 0; k--) begin
+      if (which == chained_segment && index >= chain_first_output[k])
+        return $sformatf("%s beat %0d", chain_name[k], index - chain_first_output[k]);
+    end
+    return $sformatf("%s beat %0d", segment_label(which), index);
+  endfunction
+
   // Record an error
   task automatic fail(string message);
     error_count++;
@@ -176,6 +213,12 @@
     $display("longest hold of a tile beat from the fourth of its packet: %0d cycles", longest_hold);
     if (measure)
       report_figures();
+    if (then_names != "" || then_reset_name != "" || require_full_held > 0)
+      $display("FULL packets of the +then and +then_reset cases: %0d, of which %0d ended while an output beat was held",
+               full_packets, full_held);
+    if (require_full_held > 0 && full_held < require_full_held)
+      fail($sformatf("only %0d FULL packets ended while an output beat was held, %0d required", full_held,
+                     require_full_held));
     if (error_count == 0) begin
       $display("BENCH PASS");
     end
@@ -204,71 +247,128 @@
     $display("FIGURE traffic_end_ns %.3f", last_output_time);
   endtask
 
-  // Load one segment of a case
-  task automatic load_segment(int which, string name);
-    string input_path;
-    string expected_path;
+  // Check that a case file opens
+  task automatic check_file(string path);
     int handle;
-    int count;
-    logic [135:0] record;
-    logic [47:0] result;
-    input_path = $sformatf("tests/cases/%s.in.hex", name);
-    expected_path = $sformatf("tests/cases/%s.out.hex", name);
-
-    // Check that both files open
-    handle = $fopen(input_path, "r");
+    handle = $fopen(path, "r");
     if (handle == 0) begin
-      fail($sformatf("cannot open %s", input_path));
+      fail($sformatf("cannot open %s", path));
       finish_run();
     end
     $fclose(handle);
-    handle = $fopen(expected_path, "r");
-    if (handle == 0) begin
-      fail($sformatf("cannot open %s", expected_path));
-      finish_run();
+  endtask
+
+  // Count records up to the first unmarked line
+  task automatic count_records(int which, string name);
+    int count;
+    logic [135:0] record;
+    logic [47:0] result;
+    count = 0;
+    record = input_beat(which, 0);
+    while (count < INPUT_DEPTH - 1 && record[135]) begin
+      count++;
+      record = input_beat(which, count);
     end
-    $fclose(handle);
+    input_count[which] = count;
+    count = 0;
+    result = expected_beat(which, 0);
+    while (count < OUTPUT_DEPTH - 1 && result[47]) begin
+      count++;
+      result = expected_beat(which, count);
+    end
+    expected_count[which] = count;
+    if (input_count[which] >= INPUT_DEPTH - 1 || expected_count[which] >= OUTPUT_DEPTH - 1)
+      fail($sformatf("case %s fills the bench arrays", name));
+  endtask
+
+  // Load one segment of a case
+  task automatic load_segment(int which, string name);
+    string input_path;
+    string expected_path;
+    input_path = $sformatf("tests/cases/%s.in.hex", name);
+    expected_path = $sformatf("tests/cases/%s.out.hex", name);
+    check_file(input_path);
+    check_file(expected_path);
 
     // Clear the arrays, then read
     for (int i = 0; i < INPUT_DEPTH; i++) begin
       if (which == 0)
         input_a[i] = 136'd0;
-      else
+      else if (which == 1)
         input_b[i] = 136'd0;
+      else
+        input_c[i] = 136'd0;
     end
     for (int i = 0; i < OUTPUT_DEPTH; i++) begin
       if (which == 0)
         expected_a[i] = 48'd0;
-      else
+      else if (which == 1)
         expected_b[i] = 48'd0;
+      else
+        expected_c[i] = 48'd0;
     end
     if (which == 0) begin
       $readmemh(input_path, input_a);
       $readmemh(expected_path, expected_a);
     end
-    else begin
+    else if (which == 1) begin
       $readmemh(input_path, input_b);
       $readmemh(expected_path, expected_b);
     end
+    else begin
+      $readmemh(input_path, input_c);
+      $readmemh(expected_path, expected_c);
+    end
+    count_records(which, name);
+    $display("loaded %s: %0d input beats, %0d expected output beats", name, input_count[which], expected_count[which]);
+  endtask
 
-    // Count records up to the first unmarked line
-    count = 0;
-    record = input_beat(which, 0);
-    while (count < INPUT_DEPTH - 1 && record[135]) begin
-      count++;
-      record = input_beat(which, count);
+  // Append a case to a loaded segment, as if the source went on without a reset
+  task automatic chain_case(int which, string name);
+    string input_path;
+    string expected_path;
+    int input_start;
+    int output_start;
+    input_path = $sformatf("tests/cases/%s.in.hex", name);
+    expected_path = $sformatf("tests/cases/%s.out.hex", name);
+    check_file(input_path);
+    check_file(expected_path);
+    if (chain_count == CHAIN_LIMIT) begin
+      fail($sformatf("at most %0d chained cases", CHAIN_LIMIT));
+      finish_run();
     end
-    input_count[which] = count;
-    count = 0;
-    result = expected_beat(which, 0);
-    while (count < OUTPUT_DEPTH - 1 && result[47]) begin
-      count++;
-      result = expected_beat(which, count);
+    input_start = input_count[which];
+    output_start = expected_count[which];
+    if (which == 0) begin
+      $readmemh(input_path, input_a, input_start);
+      $readmemh(expected_path, expected_a, output_start);
+    end
+    else begin
+      $readmemh(input_path, input_b, input_start);
+      $readmemh(expected_path, expected_b, output_start);
+    end
+    count_records(which, name);
+    if (chain_count == 0)
+      chain_first_input = input_start;
+    chain_name[chain_count] = name;
+    chain_first_output[chain_count] = output_start;
+    chain_count++;
+    $display("chained %s from input beat %0d and output beat %0d: %0d input beats, %0d expected output beats",
+             name, input_start, output_start, input_count[which] - input_start, expected_count[which] - output_start);
+  endtask
+
+  // Chain the cases of +then onto the last segment before the second reset
+  task automatic chain_cases();
+    int start;
+    chained_segment = (reset_mode == "none") ? 0 : 1;
+    start = 0;
+    for (int i = 0; i <= then_names.len(); i++) begin
+      if (i == then_names.len() || then_names[i] == ",") begin
+        if (i > start)
+          chain_case(chained_segment, then_names.substr(start, i - 1));
+        start = i + 1;
+      end
     end
-    expected_count[which] = count;
-    $display("loaded %s: %0d input beats, %0d expected output beats", name, input_count[which], expected_count[which]);
-    if (input_count[which] >= INPUT_DEPTH - 1 || expected_count[which] >= OUTPUT_DEPTH - 1)
-      fail($sformatf("case %s fills the bench arrays", name));
   endtask
 
   // Read the run options
@@ -289,6 +389,9 @@
     void'($value$plusargs("pause_beat=%d", pause_beat));
     void'($value$plusargs("pause=%d", pause_cycles));
     void'($value$plusargs("hold_limit=%d", hold_limit));
+    void'($value$plusargs("then=%s", then_names));
+    void'($value$plusargs("then_reset=%s", then_reset_name));
+    void'($value$plusargs("require_full_held=%d", require_full_held));
     measure = $test$plusargs("measure");
     random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
     if (random_state == 32'd0)
@@ -300,6 +403,11 @@
       $display("options: input pause of %0d cycles after beat %0d", pause_cycles, pause_beat);
     if (hold_limit > 0)
       $display("options: a tile beat from the fourth of its packet may be held at most %0d cycles", hold_limit);
+    if (then_names != "" || then_reset_name != "")
+      $display("options: then %s, after a second reset %s", then_names, then_reset_name);
+    if (require_full_held > 0)
+      $display("options: at least %0d FULL packets of those cases must end while an output beat is held",
+               require_full_held);
   endtask
 
   // Choose when the mid-traffic reset falls
@@ -328,6 +436,17 @@
     $display("reset planned: %s, after input beat %0d of segment a", reset_mode, reset_beat);
   endtask
 
+  // Plan the reset after the chained cases. Its draw follows those of the first reset, so that the
+  // runs without it keep their stimulus.
+  task automatic plan_second_reset();
+    if (then_reset_name == "")
+      return;
+    second_reset_delay = int'(draw_random() % 8);
+    second_reset_pending = 1'b1;
+    $display("second reset planned: mid, %0d cycles after the last input beat of %s", second_reset_delay,
+             segment_label(chained_segment));
+  endtask
+
   // Check that no handshake completes in reset
   task automatic check_reset_handshakes();
     if (rst_n)
@@ -350,10 +469,18 @@
     // Track packet framing for the hold check
     if (!packet_open) begin
       packet_tile = !s_axis_tuser;
+      packet_full = s_axis_tuser && s_axis_tdata[127:120] == 8'hC0;
       packet_beats = 0;
     end
     packet_beats++;
     packet_open = !s_axis_tlast;
+
+    // Count FULL packets that end while a beat of an earlier job is held on m_axis
+    if (packet_full && s_axis_tlast && (segment > chained_segment
+        || (segment == chained_segment && chain_count > 0 && input_index >= chain_first_input))) begin
+      full_packets++;
+      full_held += int'(m_axis_tvalid && !m_axis_tready);
+    end
     input_index++;
     idle_cycles = 0;
   endtask
@@ -393,8 +520,8 @@
       record = expected_beat(segment, output_index);
       expected = record[37:0];
       if (seen != expected) begin
-        fail($sformatf("case %s beat %0d: expected data %h keep %b last %b user %b, seen data %h keep %b last %b user %b",
-                       segment_label(segment), output_index,
+        fail($sformatf("case %s: expected data %h keep %b last %b user %b, seen data %h keep %b last %b user %b",
+                       output_label(segment, output_index),
                        expected[31:0], expected[35:32], expected[36], expected[37],
                        seen[31:0], seen[35:32], seen[36], seen[37]));
         mismatch_count++;
@@ -433,10 +560,15 @@
     rst_n <= 1'b0;
     reset_left = RESET_CYCLES;
     reset_pending = 1'b0;
-    segment_b_due = 1'b1;
+    next_segment_due = 1'b1;
     packet_open = 1'b0;
-    $display("cycle %0d: rst_n low for %0d cycles, %s, input beat %0d, output beat %0d of segment a",
-             cycle, RESET_CYCLES, reason, input_index, output_index);
+    if (segment == 0)
+      $display("cycle %0d: rst_n low for %0d cycles, %s, input beat %0d, output beat %0d of segment a",
+               cycle, RESET_CYCLES, reason, input_index, output_index);
+    else
+      $display("cycle %0d: rst_n low for %0d cycles, %s, input beat %0d of %0d, output beat %0d of %0d of %s",
+               cycle, RESET_CYCLES, reason, input_index, input_count[segment], output_index,
+               expected_count[segment], segment_label(segment));
   endtask
 
   // Count down a reset, or start the planned one
@@ -450,6 +582,15 @@
       end
       return;
     end
+    if (second_reset_pending && segment == chained_segment && input_index >= input_count[segment]) begin
+      if (second_reset_delay == 0) begin
+        second_reset_pending = 1'b0;
+        start_reset("after the chained cases");
+      end
+      else
+        second_reset_delay--;
+      return;
+    end
     if (!reset_pending || segment != 0 || input_index < reset_beat)
       return;
     if (reset_mode == "mid") begin
@@ -468,14 +609,14 @@
     end
   endtask
 
-  // Switch to segment b when a mid-traffic reset ends
-  task automatic begin_segment_b();
-    segment = 1;
-    segment_b_due = 1'b0;
+  // Switch to the next segment when a mid-traffic reset ends
+  task automatic begin_next_segment();
+    segment++;
+    next_segment_due = 1'b0;
     input_index = 0;
     output_index = 0;
     previous_held = 1'b0;
-    $display("cycle %0d: rst_n high, segment b offered from its first beat", cycle);
+    $display("cycle %0d: rst_n high, segment %s offered from its first beat", cycle, segment == 1 ? "b" : "c");
   endtask
 
   // Drive the range-line source for the next cycle
@@ -540,8 +681,6 @@
 
   // Detect the end of the run
   task automatic check_completion();
-    int final_segment;
-    final_segment = (reset_mode == "none") ? 0 : 1;
     if (draining) begin
       drain_left--;
       if (drain_left == 0) begin
@@ -555,7 +694,7 @@
 
     // Wait for a timed reset, but a held transfer can no longer come
     if (segment != final_segment) begin
-      if (reset_mode == "mid")
+      if ((reset_mode == "mid" && segment == 0) || (second_reset_pending && segment == chained_segment))
         return;
       fail($sformatf("segment a finished before a transfer was held for reset mode %s", reset_mode));
       finish_run();
@@ -610,7 +749,14 @@
     load_segment(0, case_name);
     if (reset_mode != "none")
       load_segment(1, after_name);
+    chain_cases();
+    final_segment = chained_segment;
+    if (then_reset_name != "") begin
+      final_segment = chained_segment + 1;
+      load_segment(final_segment, then_reset_name);
+    end
     plan_reset();
+    plan_second_reset();
     if (error_count != 0)
       finish_run();
     run_clock();
@@ -634,8 +780,8 @@
 
     // Drive the next cycle
     control_reset();
-    if (released && segment_b_due)
-      begin_segment_b();
+    if (released && next_segment_due)
+      begin_next_segment();
     drive_source();
     drive_sink();
 
