import math
import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import scan_order  # noqa: E402


def grid_flops(count, pitch, first_stages=()):
    side = int(math.ceil(math.sqrt(count)))
    flops = []
    for index in range(count):
        name = f"f{index}"
        flops.append({"name": name, "point": ((index % side) * pitch, (index // side) * pitch),
                      "loads": 1, "eligible": name not in first_stages})
    return flops


class ScanOrder(unittest.TestCase):
    def test_chains_keep_length_and_start_and_end_by_their_ports(self):
        # 400 flops 2 um apart, ports in the middle of the north edge
        flops = grid_flops(400, 2000, first_stages={"f390", "f391"})
        top = 19 * 2000
        ports = {}
        for chain in range(4):
            ports[f"scan_in[{chain}]"] = (18000 + 500 * chain, top + 1000)
            ports[f"scan_out[{chain}]"] = (20000 + 500 * chain, top + 1000)
        lengths = {0: 100, 1: 101, 2: 99, 3: 100}
        orders = scan_order.order_group(lengths, flops, ports)
        self.assertEqual({chain: len(order) for chain, order in orders.items()}, lengths)
        names = [flop["name"] for order in orders.values() for flop in order]
        self.assertEqual(sorted(names), sorted(flop["name"] for flop in flops))
        for chain, order in orders.items():
            for flop, port in ((order[0], f"scan_in[{chain}]"), (order[-1], f"scan_out[{chain}]")):
                self.assertTrue(flop["eligible"], flop)
                self.assertLessEqual(scan_order.distance(flop["point"], ports[port]), 8000, (chain, flop))
            # no jump across the die: every link is under half its side
            links = [scan_order.distance(a["point"], b["point"]) for a, b in zip(order, order[1:])]
            self.assertLess(max(links), 19000, chain)
            self.assertLess(sum(links), 100 * 2000 * 1.6, chain)

    def test_lengths_must_cover_the_clock(self):
        flops = grid_flops(10, 2000)
        ports = {"scan_in[0]": (0, 0), "scan_out[0]": (0, 0)}
        with self.assertRaises(ValueError):
            scan_order.order_group({0: 9}, flops, ports)


if __name__ == "__main__":
    unittest.main()
