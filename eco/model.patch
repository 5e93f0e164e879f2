diff -ruN a/model/ebp_model.py b/model/ebp_model.py
--- a/model/ebp_model.py
+++ b/model/ebp_model.py
@@ -4,6 +4,9 @@
 of weight times the centroid value of the row's code in subspace s, as INT32
 with wrap-around modulo 2^32. An index whose table read returns an error
 response adds nothing.
+
+The AHB-Lite slave's rule of which transfers are served or answered with
+ERROR is modelled for each release, with the word that a narrow read returns.
 """
 
 import numpy as np
@@ -104,3 +107,80 @@
 def pool(bags, rows, codebooks, error_rows=frozenset()):
     """Results of every bag, in bag order."""
     return [pool_bag(bag, rows, codebooks, error_rows) for bag in bags]
+
+
+# AHB-Lite slave
+
+REGISTERS = {
+    0x000: "ID",
+    0x004: "SYS",
+    0x008: "CTRL",
+    0x00C: "STATUS",
+    0x010: "BASE_LO",
+    0x014: "BASE_HI",
+    0x018: "CB_ADDR",
+    0x01C: "CB_DATA_LO",
+    0x020: "CB_DATA_HI",
+    0x024: "HITS",
+    0x028: "MISSES",
+    0x02C: "BAGS",
+}
+AHB_DOMAIN = frozenset({"ID", "SYS"})
+READ_ONLY = frozenset({"ID", "SYS", "HITS", "MISSES", "BAGS"})
+RELEASES = ("1.0", "1.1", "1.2")
+
+
+def check_transfer(hsize, haddr, release):
+    if release not in RELEASES:
+        raise ValueError(f"no release {release}")
+    if not 0 <= hsize <= 7:
+        raise ValueError(f"hsize {hsize} is not a 3-bit value")
+    if not 0 <= haddr <= MASK32:
+        raise ValueError(f"haddr {haddr:#x} is not a 32-bit address")
+
+
+def ahb_size_served(write, hsize, haddr, release="1.2"):
+    """Whether the size and alignment of a transfer are served; any other gets ERROR.
+
+    Every release serves aligned words. Release 1.2 also serves byte reads at
+    any address and halfword reads at even addresses; writes stay words only.
+    """
+    check_transfer(hsize, haddr, release)
+    low = haddr & 3
+    if hsize == 2:
+        return low == 0
+    if write or release != "1.2":
+        return False
+    if hsize == 0:
+        return True
+    return hsize == 1 and low & 1 == 0
+
+
+def ahb_register(haddr):
+    """Name of the register whose word holds haddr, or None in the unmapped range."""
+    return REGISTERS.get(haddr & 0xFFC)
+
+
+def ahb_response(write, hsize, haddr, core_ready=True, release="1.2"):
+    """OKAY or ERROR for a transfer.
+
+    The writes that are refused while the engine is not stopped and idle are
+    left to the caller, because they depend on the engine's state.
+    """
+    if not ahb_size_served(write, hsize, haddr, release):
+        return "ERROR"
+    name = ahb_register(haddr)
+    if name is None or (write and name in READ_ONLY):
+        return "ERROR"
+    if name not in AHB_DOMAIN and not core_ready:
+        return "ERROR"
+    return "OKAY"
+
+
+def ahb_read_lanes(hrdata, hsize, haddr):
+    """The byte, halfword or word that a master takes from the whole word on ahb_hrdata."""
+    if not 0 <= hsize <= 2:
+        raise ValueError(f"hsize {hsize} is wider than the bus")
+    width = 8 << hsize
+    shift = 8 * (haddr & 3 & ~((1 << hsize) - 1))
+    return (hrdata >> shift) & ((1 << width) - 1)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -134,3 +134,85 @@
 def test_weight_out_of_range_is_refused():
     with pytest.raises(ValueError):
         m.pool_bag([(0, 32768)], {0: [0] * 16}, blank_codebooks())
+
+
+# (write, hsize, haddr[1:0]) of every transfer that release 1.2 serves
+SERVED_1_2 = {(False, 0, 0), (False, 0, 1), (False, 0, 2), (False, 0, 3), (False, 1, 0), (False, 1, 2),
+              (False, 2, 0), (True, 2, 0)}
+SERVED_1_1 = {(False, 2, 0), (True, 2, 0)}
+
+
+def rule_misses(rule, served):
+    """Transfers on which a size rule and a table of served transfers disagree."""
+    misses = []
+    for write in (False, True):
+        for hsize in range(8):
+            for low in range(4):
+                # the bits above [1:0] take no part in the rule
+                for haddr in (low, 0xABCD_E010 | low, 0xFFFF_FFFC | low):
+                    if rule(write, hsize, haddr) != ((write, hsize, low) in served):
+                        misses.append((write, hsize, haddr))
+    return misses
+
+
+def test_size_rule_of_release_1_2():
+    assert rule_misses(m.ahb_size_served, SERVED_1_2) == []
+
+
+def test_size_rule_of_releases_1_0_and_1_1():
+    for release in ("1.0", "1.1"):
+        assert rule_misses(lambda w, s, a: m.ahb_size_served(w, s, a, release), SERVED_1_1) == []
+
+
+def test_table_catches_a_wrong_rule():
+    def narrow_writes_too(write, hsize, haddr):
+        return m.ahb_size_served(False, hsize, haddr)
+
+    def odd_halfwords_too(write, hsize, haddr):
+        return m.ahb_size_served(write, hsize, haddr) or (not write and hsize == 1)
+
+    def unaligned_words_too(write, hsize, haddr):
+        return m.ahb_size_served(write, hsize, haddr) or hsize == 2
+
+    def doublewords_too(write, hsize, haddr):
+        return m.ahb_size_served(write, hsize, haddr) or (not write and hsize == 3 and haddr & 7 == 0)
+
+    wrong = [narrow_writes_too, odd_halfwords_too, unaligned_words_too, doublewords_too,
+             lambda w, s, a: m.ahb_size_served(w, s, a, "1.1")]
+    for rule in wrong:
+        assert rule_misses(rule, SERVED_1_2), rule
+    assert rule_misses(m.ahb_size_served, SERVED_1_1)
+
+
+def test_responses_follow_the_register_map():
+    assert m.ahb_response(False, 0, 0x003) == "OKAY"
+    assert m.ahb_response(False, 1, 0x02E) == "OKAY"
+    assert m.ahb_response(False, 0, 0x030) == "ERROR"
+    assert m.ahb_response(False, 1, 0xFFE) == "ERROR"
+    assert m.ahb_response(True, 2, 0x018) == "OKAY"
+    assert m.ahb_response(True, 2, 0x024) == "ERROR"
+    assert m.ahb_response(True, 0, 0x018) == "ERROR"
+    assert m.ahb_response(False, 0, 0x005, core_ready=False) == "OKAY"
+    assert m.ahb_response(False, 0, 0x00D, core_ready=False) == "ERROR"
+    assert m.ahb_response(False, 1, 0x00A, core_ready=False) == "ERROR"
+    assert m.ahb_response(False, 0, 0x001, release="1.1") == "ERROR"
+    assert m.ahb_response(False, 2, 0x1234_5000) == "OKAY"
+
+
+def test_narrow_read_takes_its_lanes():
+    # ID is 0x45425031, byte 0 on bits 7 to 0
+    word = 0x45425031
+    assert [m.ahb_read_lanes(word, 0, a) for a in range(4)] == [0x31, 0x50, 0x42, 0x45]
+    assert [m.ahb_read_lanes(word, 1, a) for a in (0, 2)] == [0x5031, 0x4542]
+    assert m.ahb_read_lanes(word, 2, 0) == word
+
+
+def test_transfer_out_of_range_is_refused():
+    with pytest.raises(ValueError):
+        m.ahb_size_served(False, 8, 0)
+    with pytest.raises(ValueError):
+        m.ahb_size_served(False, 0, 1 << 32)
+    with pytest.raises(ValueError):
+        m.ahb_size_served(False, 0, 0, release="2.0")
+    with pytest.raises(ValueError):
+        m.ahb_read_lanes(0, 3, 0)
