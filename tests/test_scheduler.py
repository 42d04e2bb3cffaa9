"""Tests of the lane schedule, its checker and the committed package."""

import copy
import pathlib
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import scheduler  # noqa: E402


class CommittedSchedule(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.ops, cls.plan = scheduler.schedule()

    def test_checker_passes(self):
        self.assertEqual(scheduler.check(self.ops, self.plan), [])

    def test_package_matches_generator(self):
        committed = (ROOT / "rtl" / "psi_schedule_pkg.sv").read_text()
        self.assertEqual(committed, scheduler.emit_package(self.ops, self.plan))

    def test_table_matches_generator(self):
        committed = (ROOT / "doc" / "schedule.rst").read_text()
        self.assertEqual(committed, scheduler.emit_table(self.ops, self.plan))

    def test_operation_counts(self):
        units = [op.unit for op in self.ops]
        self.assertEqual(units.count("mul"), 22)
        self.assertEqual(units.count("add"), 19)
        self.assertEqual(units.count("cmp"), 6)

    def test_limits(self):
        spans = scheduler.lifetimes(self.ops, self.plan.offset)
        self.assertLessEqual(max(scheduler.occupancy(spans)), scheduler.TEMPORARIES)
        self.assertLess(self.plan.offset["check"], scheduler.LATENCY)
        self.assertEqual(len(self.plan.ray_load), 8)


class CheckerRejects(unittest.TestCase):
    """Each overbooked or broken schedule must be refused."""

    @classmethod
    def setUpClass(cls):
        cls.ops, cls.plan = scheduler.schedule()

    def broken(self):
        return copy.deepcopy(self.plan)

    def assertRejected(self, plan, text):
        errors = scheduler.check(self.ops, plan)
        self.assertTrue(errors, "checker accepted a broken schedule")
        self.assertTrue(any(text in error for error in errors), errors)

    def test_unit_overbooked(self):
        plan = self.broken()
        # put a multiply on the position of another one, one period later
        plan.offset["nd.x"] = (plan.offset["t"] + scheduler.PERIOD) % (2 * scheduler.PERIOD)
        self.assertRejected(plan, "share the mul")

    def test_result_read_too_early(self):
        plan = self.broken()
        plan.offset["s0"] = plan.offset["p0"] + 1
        self.assertRejected(plan, "too early")

    def test_temporary_overwritten(self):
        plan = self.broken()
        # give t the entry of a value that is live while t is held
        others = [name for name in plan.temporary if name != "t" and plan.temporary[name] != plan.temporary["t"]]
        plan.temporary["t"] = plan.temporary[others[0]]
        self.assertRejected(plan, "reads")

    def test_port_overbooked(self):
        plan = self.broken()
        name = "minimum"
        position = plan.offset[name] % scheduler.PERIOD
        multiply = [op for op in self.ops if op.unit == "mul" and plan.offset[op.name] % scheduler.PERIOD == position]
        self.assertTrue(multiply)
        # read t_min through the multiplier's own port 0
        plan.compare_ports[name] = (0, plan.compare_ports[name][1])
        self.assertRejected(plan, "port 0")

    def test_ray_load_meets_compare_write(self):
        plan = self.broken()
        plan.ray_load = plan.ray_load[:7] + [plan.offset["check"] % scheduler.PERIOD]
        self.assertRejected(plan, "meets a compare write")

    def test_ray_load_short(self):
        plan = self.broken()
        plan.ray_load = plan.ray_load[:7]
        self.assertRejected(plan, "ray load positions")

    def test_latency(self):
        plan = self.broken()
        plan.offset["check"] = scheduler.LATENCY
        self.assertRejected(plan, "outside")

    def test_final_comparison_not_last(self):
        plan = self.broken()
        plan.offset["radius"], plan.offset["check"] = plan.offset["check"], plan.offset["radius"]
        self.assertRejected(plan, "before the final comparison")


if __name__ == "__main__":
    unittest.main()
