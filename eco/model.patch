--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -26,9 +26,11 @@
 REG_NCI_SHIFT = 0x004
 REG_CFAR_SCALE = 0x005
 REG_BEAM_MASK = 0x006
+REG_CFAR_FLOOR = 0x007
 REG_TRIM = 0x008
 REG_CODE = 0x010
 STATUS_SMP_RESET = 1 << 3
+FLOOR_RESET = 1
 END_OF_WRITES = 0xFFF00000000
 END_OF_REPORTS = 0xFFFFFFFFFFFFFFFF
 
@@ -54,6 +56,7 @@
     beam_mask: int = 0
     trims: tuple = ((0, 0),) * ANTENNAS  # (gain I, gain Q) per antenna, Q6
     code: tuple = (0,) * CODE_LENGTH  # chips in {-1, 0, +1}
+    floor: int = FLOOR_RESET  # CFAR_FLOOR register
 
 
 CHIP_FIELD = {0b00: 0, 0b01: 1, 0b11: -1, 0b10: 0}
@@ -83,6 +86,10 @@
         writes.append((REG_TRIM + a, (gain_i & 0xFF) | (gain_q & 0xFF) << 8))
     for k, word in enumerate(encode_code(config.code, zero_field)):
         writes.append((REG_CODE + k, word))
+    # The floor is written only when it differs from its reset value, so the writes of a configuration
+    # without a floor are those of release 1.0.
+    if config.floor != FLOOR_RESET:
+        writes.append((REG_CFAR_FLOOR, config.floor))
     return writes
 
 
@@ -99,7 +106,8 @@
                   cfar_scale=registers.get(REG_CFAR_SCALE, 0) & 0xFF,
                   beam_mask=registers.get(REG_BEAM_MASK, 0) & 0xFF,
                   trims=trims,
-                  code=decode_code(code_words))
+                  code=decode_code(code_words),
+                  floor=registers.get(REG_CFAR_FLOOR, FLOOR_RESET) & 0xFFFF)
 
 
 # INPUT AND FOLD
@@ -262,8 +270,8 @@
     noise: int  # noise mean, floor(N / 32)
 
 
-def cfar(power, beam_mask, scale, limit=MAX_REPORTS):
-    """Ranked candidates, the strongest limit of them."""
+def cfar(power, beam_mask, scale, limit=MAX_REPORTS, floor=FLOOR_RESET):
+    """Ranked candidates, the strongest limit of them, none below the floor."""
     taken = [b for b in range(BEAMS) if beam_mask >> b & 1]
     masked = [[power[d][b] if beam_mask >> b & 1 else 0 for b in range(BEAMS)] for d in range(POSITIONS)]
     beam_total = [sum(row) for row in masked]
@@ -276,7 +284,7 @@
         all_equal = all(value == row[0] for value in row)
         for b in taken:
             value = row[b]
-            if value < 1 or value * 512 <= scale * noise:
+            if value < 1 or value < floor or value * 512 <= scale * noise:
                 continue
             if all_equal:
                 beam_peak = b == 0
@@ -340,7 +348,7 @@
     power = [[0] * BEAMS for _ in range(POSITIONS)]
     for group in range(config.groups + 1):
         accumulate(power, correlation, config.nci_shift, config.beam_mask, group == 0)
-    candidates = cfar(power, config.beam_mask, config.cfar_scale)
+    candidates = cfar(power, config.beam_mask, config.cfar_scale, floor=config.floor)
     return Result(folded, symbol, correlation, power, candidates,
                   reports(candidates, run_number), surface_words(power))
 
@@ -369,6 +377,19 @@
     raise ValueError(f"{path}: no end marker")
 
 
+def floor_file(floor):
+    """Name of a case's reports with CFAR_FLOOR written to floor after its other writes."""
+    return f"expect_reports_floor_{floor}.hex"
+
+
+def floor_files(directory):
+    """{floor: path} of a case directory's reports at other floors."""
+    found = {}
+    for path in Path(directory).glob("expect_reports_floor_*.hex"):
+        found[int(path.stem.rsplit("_", 1)[1])] = path
+    return dict(sorted(found.items()))
+
+
 def check_case(directory):
     """Recompute a case directory's expected files from its samples and writes."""
     directory = Path(directory)
@@ -381,6 +402,10 @@
         errors.append("reports differ")
     if expected_surface != result.surface:
         errors.append("surface differs")
+    for floor, path in floor_files(directory).items():
+        candidates = cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
+        if read_hex(path) != reports(candidates) + [END_OF_REPORTS]:
+            errors.append(f"reports at floor {floor} differ")
     return result, errors
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -83,6 +83,26 @@
 ]
 
 
+# CFAR_FLOOR written after a case's own writes, with the number of candidates that the model must keep there
+@dataclass
+class Floor:
+    case: str
+    value: int
+    summary: str
+    kept: int
+
+
+FLOORS = [
+    Floor("basic", 2652, "Exactly the weakest report's power, so all three reports are kept.", 3),
+    Floor("basic", 13279, "One above the strongest candidate, so the run gives the none report.", 0),
+    Floor("equal_beams", 1845, "One above the only candidate, at beam 0, so the run gives the none report.", 0),
+    Floor("multipath", 5000, "Between the third and the fourth report, so three are kept.", 3),
+    Floor("crowded", 9330, "Exactly the twins' power, so both twins are kept, five reports in all.", 5),
+    Floor("crowded", 9331, "One above the twins' power, so they are dropped and three are kept.", 3),
+    Floor("plateau", 65535, "Exactly the saturated power, so the plateau report is kept.", 1),
+]
+
+
 # CODE AND CHANNEL
 
 def periodic_sidelobe(code):
@@ -287,6 +307,23 @@
     expect(entered[(last.beam, last.delay)] == (6, 2), "last report does not enter seventh behind two of its delay")
 
 
+def check_floor(case, result, floor, candidates):
+    """The model's candidates at a floor, against the floor's stated intent and the release 1.0 reports."""
+    name = f"{case.name} at floor {floor.value}"
+    everything = model.cfar(result.power, case.beam_mask, case.cfar_scale, limit=None)
+    kept = [c for c in result.candidates if c.power >= floor.value]
+    expect(candidates == kept, f"{name}: not the release 1.0 candidates at or above the floor")
+    expect(len(candidates) == floor.kept, f"{name}: {len(candidates)} candidates kept, expected {floor.kept}")
+    expect(len(kept) < len(result.candidates) or floor.kept == len(result.candidates), f"{name}: drops nothing")
+    powers = [c.power for c in everything]
+    if floor.kept == 0:
+        expect(max(powers) + 1 == floor.value, f"{name}: not one above the strongest candidate")
+    elif floor.value in powers:
+        expect(any(c.power == floor.value for c in candidates), f"{name}: a candidate at the floor is dropped")
+    else:
+        expect(0 < len(candidates) < len(result.candidates), f"{name}: does not fall between reports")
+
+
 CHECKS = dict(basic=check_basic, multipath=check_multipath, plateau=check_plateau, equal_beams=check_equal_beams,
               mask_one=check_mask_one, mask_all=check_mask_all, wrap=check_wrap, crowded=check_crowded,
               ties=check_ties)
@@ -319,10 +356,16 @@
            "scheduled correlation differs from the direct one")
     check_common(case, result)
     CHECKS[case.name](case, result)
-    return samples, config, result
+    floors = {}
+    for floor in FLOORS:
+        if floor.case == case.name:
+            candidates = model.cfar(result.power, case.beam_mask, case.cfar_scale, floor=floor.value)
+            check_floor(case, result, floor, candidates)
+            floors[floor.value] = candidates
+    return samples, config, result, floors
 
 
-def write_case(directory, case, samples, config, result):
+def write_case(directory, case, samples, config, result, floors):
     directory.mkdir(parents=True, exist_ok=True)
     writes = model.config_writes(config, case.zero_field)
     model.write_hex(directory / "samples.hex", samples, 8)
@@ -330,6 +373,8 @@
                     + [model.END_OF_WRITES], 11)
     model.write_hex(directory / "expect_reports.hex", result.reports + [model.END_OF_REPORTS], 16)
     model.write_hex(directory / "expect_surface.hex", result.surface, 8)
+    for value, candidates in floors.items():
+        model.write_hex(directory / model.floor_file(value), model.reports(candidates) + [model.END_OF_REPORTS], 16)
 
 
 def describe(case, config, result):
@@ -359,9 +404,16 @@
 
 """
 
+FLOOR_HEAD = """\
+Some cases also hold the reports of the same run with CFAR_FLOOR written to F
+after the case's writes (``expect_reports_floor_F.hex``). The generator checks
+that each of them equals the case's own reports less those below F, with the
+ranks and the last flag renumbered.
 
-def readme(cases, rows):
-    table = [("Case", "GROUPS", "NCI_SHIFT", "CFAR_SCALE", "BEAM_MASK", "Reports (beam/delay)")] + rows
+"""
+
+
+def simple_table(table):
     widths = [max(len(row[k]) for row in table) for k in range(len(table[0]))]
     rule = " ".join("=" * w for w in widths)
     lines = [rule]
@@ -370,8 +422,16 @@
         if index == 0:
             lines.append(rule)
     lines.append(rule)
+    return "\n".join(lines) + "\n"
+
+
+def readme(cases, rows, floor_rows):
+    table = simple_table([("Case", "GROUPS", "NCI_SHIFT", "CFAR_SCALE", "BEAM_MASK", "Reports (beam/delay)")] + rows)
     signals = [f"- ``{case.name}``: {case.summary}" for case in cases]
-    return README_HEAD + "\n".join(signals) + "\n\n" + "\n".join(lines) + "\n"
+    floors = [f"- ``{floor.case}`` at {floor.value}: {floor.summary}" for floor in FLOORS]
+    floor_table = simple_table([("Case", "CFAR_FLOOR", "Reports (beam/delay)")] + floor_rows)
+    return (README_HEAD + "\n".join(signals) + "\n\n" + table + "\n" + FLOOR_HEAD + "\n".join(floors) + "\n\n"
+            + floor_table)
 
 
 def main():
@@ -391,13 +451,17 @@
         return 1
 
     rows = []
-    for case, samples, config, result in built:
-        write_case(arguments.output / case.name, case, samples, config, result)
+    floor_rows = []
+    for case, samples, config, result, floors in built:
+        write_case(arguments.output / case.name, case, samples, config, result, floors)
         print(describe(case, config, result))
         rows.append((case.name, str(config.groups), str(config.nci_shift), str(config.cfar_scale),
                      f"0x{config.beam_mask:02X}",
                      ", ".join(f"{c.beam}/{c.delay}" for c in result.candidates) or "none"))
-    (arguments.output / "README.rst").write_text(readme(CASES, rows))
+        for value, candidates in floors.items():
+            print(f"{case.name}: CFAR_FLOOR {value}, reports {', '.join(f'{c.beam}/{c.delay}' for c in candidates) or 'none'}")
+            floor_rows.append((case.name, str(value), ", ".join(f"{c.beam}/{c.delay}" for c in candidates) or "none"))
+    (arguments.output / "README.rst").write_text(readme(CASES, rows, floor_rows))
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -231,6 +231,56 @@
     assert len(model.cfar(power, 0xFF, 0, limit=None)) == 12
 
 
+def test_cfar_floor():
+    power = flat_surface(0)
+    peaks = {(1, 50): 900, (5, 50): 900, (3, 20): 901, (6, 400): 1200, (2, 300): 1, (7, 30): 65535}
+    for (b, d), value in peaks.items():
+        power[d][b] = value
+    everything = cells(model.cfar(power, 0xFF, 0, limit=None))
+    assert everything == [(7, 30), (6, 400), (3, 20), (1, 50), (5, 50), (2, 300)]
+    for floor in (0, 1):
+        assert cells(model.cfar(power, 0xFF, 0, limit=None, floor=floor)) == everything
+    assert cells(model.cfar(power, 0xFF, 0, floor=2)) == everything[:5]
+    assert cells(model.cfar(power, 0xFF, 0, floor=900)) == everything[:5]
+    assert cells(model.cfar(power, 0xFF, 0, floor=901)) == everything[:3]
+    assert cells(model.cfar(power, 0xFF, 0, floor=902)) == everything[:2]
+    assert cells(model.cfar(power, 0xFF, 0, floor=65535)) == [(7, 30)]
+    power[30][7] = 65534
+    assert model.cfar(power, 0xFF, 0, floor=65535) == []
+    assert model.reports(model.cfar(power, 0xFF, 0, floor=65535)) == model.reports([])
+
+
+def test_floor_keeps_the_noise():
+    # Cells below the floor still count in the noise sums of their neighbours.
+    power = flat_surface(10)
+    power[200][2] = 5000
+    before = model.cfar(power, 0xFF, 16)
+    assert cells(before) == [(2, 200)] and before[0].noise == 80
+    assert model.cfar(power, 0xFF, 16, floor=11) == before
+    assert model.cfar(power, 0xFF, 16, floor=5000) == before
+    assert model.cfar(power, 0xFF, 16, floor=5001) == []
+
+
+def test_floor_filters_case_reports():
+    # On every case, the reports at a floor are the release 1.0 reports less those below it, renumbered.
+    directories = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
+    assert directories, "no case files"
+    for directory in directories:
+        config = model.config_from_writes(model.read_writes(directory / "regs.hex"))
+        assert config.floor == model.FLOOR_RESET
+        result = model.run(model.read_hex(directory / "samples.hex"), config)
+        powers = {c.power for c in model.cfar(result.power, config.beam_mask, config.cfar_scale, limit=None)}
+        floors = {0, 1, 2, model.POWER_MAX} | powers | {p - 1 for p in powers} | {min(p + 1, model.POWER_MAX) for p in powers}
+        for floor in sorted(floors):
+            kept = [c for c in result.candidates if c.power >= floor]
+            at_floor = model.cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
+            assert at_floor == kept, (directory.name, floor)
+            assert model.reports(at_floor) == model.reports(kept)
+        for floor in (0, 1):
+            at_floor = model.cfar(result.power, config.beam_mask, config.cfar_scale, floor=floor)
+            assert model.reports(at_floor) == result.reports, (directory.name, floor)
+
+
 # REPORTS AND REGISTERS
 
 def test_report_round_trip():
@@ -264,6 +314,20 @@
                           trims=((64, 0), (-128, 127), (0, -1), (66, -8)),
                           code=tuple([1, -1, 0] * 42 + [1]))
     assert model.config_from_writes(model.config_writes(config, 0b10)) == config
+    assert model.REG_CFAR_FLOOR not in [address for address, _ in model.config_writes(config)]
+    for floor in (0, 2, 9330, 65535):
+        floored = model.Config(**dict(config.__dict__, floor=floor))
+        writes = model.config_writes(floored)
+        assert writes[-1] == (model.REG_CFAR_FLOOR, floor)
+        assert model.config_from_writes(writes) == floored
+    assert model.config_from_writes([(model.REG_CFAR_FLOOR, 0xFFFF_5A3C)]).floor == 0x5A3C
+
+
+def test_floor_files():
+    files = {(directory.name, floor) for directory in CASES.iterdir() if directory.is_dir()
+             for floor in model.floor_files(directory)}
+    assert files == {("basic", 2652), ("basic", 13279), ("equal_beams", 1845), ("multipath", 5000), ("crowded", 9330), ("crowded", 9331), ("plateau", 65535)}
+    assert model.floor_file(9330) == "expect_reports_floor_9330.hex"
 
 
 def test_case_files():
