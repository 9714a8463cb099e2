import os
import re

from common import arguments, run
from simulation import cell_models, simulate

SECONDS = 900


def body(report):
    options = arguments({"netlist": "one", "cells": "one", "model": "many", "simulator": "one", "work": "one", "report": "one"})
    report.path = options["report"]
    work = options["work"]
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "control_outputs_tb.v")
    files = [cell_models(options["cells"], work), *options["model"], options["netlist"], bench]
    status, output = simulate(options["simulator"], files, "control_outputs_tb", work, SECONDS)
    done = re.search(r"CONTROL DONE core (\d+) apb (\d+) unknown (\d+) ready (\d+)", output)
    report.item("simulation", status == 0 and bool(done), f"the simulator ended with {status}" + ("" if done else ", before the bench finished"))
    if not done:
        return
    core, apb, unknown, ready = map(int, done.groups())
    shown = "; ".join(re.findall(r"UNKNOWN (\S+ at \d+ ps)", output)[:4])
    report.item("known", unknown == 0 and core > 0 and apb > 0,
                f"{unknown} unknown values of mu_valid, mu_last, apb_pready and apb_pslverr in {core} core and {apb} APB cycles after reset"
                + (f": {shown}" if shown else ""))
    report.item("apb_read", ready == 1, "an APB read after reset " + ("completed" if ready else "did not complete within 64 cycles"))


if __name__ == "__main__":
    run("control_outputs", None, body)
