#!/usr/bin/env python3
"""Tables of the hand-off and flow documents, written from one build folder."""

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import rc_correlation
import stage_wns

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "rop"
STAGES = ["synth", "floorplan", "place", "cts", "grt", "route"]
CORNERS = ["SS", "TT", "FF"]
NOTE_CHECKS = ["slack", "corners", "electrical", "constrained", "equiv", "rtl", "drc", "lvs", "routing", "power", "ir"]


def fail(message):
    print(f"doc_tables: {message}")
    print("doc_tables: FAIL")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def to_float(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"{where}: '{text}' is not a number")


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.decode().strip()}")
    return result.stdout


# reStructuredText

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            fail(f"table row {row} does not fit the header {header}")
        for index, cell in enumerate(row):
            lead = "   * - " if index == 0 else "     - "
            lines.append((lead + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``"


def signed(value, digits=1):
    return f"{value:+.{digits}f}"


# build against commit

def check_stamps(build, commit):
    """Every repository file that a stage stamped must be the commit's own."""
    stamps = sorted(build.glob(f"{DESIGN}/*/inputs.sha")) + sorted(build.glob("tech/inputs.sha"))
    if not stamps:
        fail(f"{build} holds no stage stamps (inputs.sha)")
    checked = 0
    stamped = {}
    for stamp in stamps:
        for line in read_text(stamp).splitlines():
            if line.startswith("word ") or not line.strip():
                continue
            found = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not found:
                fail(f"{stamp}: unparsed line '{line}'")
            digest, name = found.groups()
            if name.startswith("/") or name.startswith("build/"):
                continue
            listed = git("ls-tree", "--name-only", commit, "--", name).decode().strip()
            if listed != name:
                fail(f"{stamp}: {name} is not a file of commit {commit}")
            if hashlib.sha256(git("show", f"{commit}:{name}")).hexdigest() != digest:
                fail(f"{stamp}: {name} differs from commit {commit}, so the build was not made from it")
            stamped[name] = digest
            checked += 1
    return stamped, checked


def repository_file(name, stamped):
    """A repository file that the build read, as it stands in the working tree."""
    if name not in stamped:
        fail(f"no stage of the build stamped {name}")
    path = ROOT / name
    text = read_text(path)
    if hashlib.sha256(path.read_bytes()).hexdigest() != stamped[name]:
        fail(f"{name} in the working tree differs from the one the build read")
    return text


# technology set-up

def read_tech_tcl(path):
    values = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r"set tech\(([\w,]+)\) (\{[^{}]*\}|\S+)", line)
        if not found:
            fail(f"{path}:{line_number}: unparsed line")
        key, value = found.groups()
        values[key] = value[1:-1].split() if value.startswith("{") else value
    return values


def tech_value(tech, key, path):
    if key not in tech:
        fail(f"{path} has no tech({key})")
    return tech[key]


def as_list(value):
    return value if isinstance(value, list) else [value]


def read_layer_rc(path):
    layers = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("set_wire_rc "):
            continue
        found = re.fullmatch(r"set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
        if not found:
            fail(f"{path}:{line_number}: unparsed line")
        layers[found.group(1)] = (to_float(found.group(2), path), to_float(found.group(3), path))
    if not layers:
        fail(f"{path} sets no layer")
    return layers


def tech_tables(build, settings_text, fit_text):
    tech_path = build / "tech" / "tech.tcl"
    tech = read_tech_tcl(tech_path)
    try:
        settings = tomllib.loads(settings_text)
    except tomllib.TOMLDecodeError as error:
        fail(f"tech/settings.toml: {error}")

    # don't-use entries, in the set-up's order
    dont_use = as_list(tech_value(tech, "dont_use", tech_path))
    listed = read_text(build / "tech" / "dont_use.txt").split()
    if listed != dont_use:
        fail(f"{build / 'tech' / 'dont_use.txt'} and tech(dont_use) disagree")
    entries = settings.get("dont_use", [])
    if [pattern for entry in entries for pattern in entry.get("patterns", [])] != dont_use:
        fail("the don't-use entries of tech/settings.toml are not the build's dont_use list")
    rows = []
    for entry in entries:
        if not entry.get("reason"):
            fail(f"don't-use entry {entry.get('patterns')} in tech/settings.toml has no reason")
        rows.append([", ".join(literal(pattern) for pattern in entry["patterns"]), entry["reason"]])
    dont_use_table = list_table(["Patterns", "Reason"], rows, [30, 70])

    # clock, hold and physical cells
    groups = [
        ("Clock buffers", "clock_buffers", "clock", "buffers"),
        ("Clock inverters", "clock_inverters", "clock", "inverters"),
        ("Clock root buffer", "clock_root_buffer", "clock", "root_buffer"),
        ("Clock gates", "clock_gates", "clock", "gates"),
        ("Hold buffers", "hold_buffers", "hold", "buffers"),
        ("Tap and end cap", "tap", "physical", "tap"),
        ("Fillers", "fillers", "physical", "fillers"),
    ]
    rows = []
    for label, key, table, item in groups:
        cells = as_list(tech_value(tech, key, tech_path))
        section = settings.get(table, {})
        if as_list(section.get(item)) != cells:
            fail(f"tech/settings.toml [{table}] {item} is not the build's tech({key})")
        reason = section.get("reason") if table == "hold" else section.get("reasons", {}).get(item)
        if not reason:
            fail(f"tech/settings.toml gives no reason for [{table}] {item}")
        rows.append([label, ", ".join(literal(cell) for cell in cells), reason])
    cell_table = list_table(["List", "Cells", "Reason"], rows, [14, 36, 50])

    # stage margins and their reasons
    margins = {}
    rows = []
    reasons = {entry.get("stage"): entry for entry in settings.get("margin", [])}
    for stage in STAGES:
        margin = to_float(tech_value(tech, f"margin,{stage}", tech_path), tech_path)
        entry = reasons.get(stage)
        if entry is None or entry.get("ps") != margin or not entry.get("reason"):
            fail(f"tech/settings.toml has no margin of {margin:g} ps with a reason for stage {stage}")
        margins[stage] = margin
        rows.append([stage, f"{margin:g}", entry["reason"]])
    margin_table = list_table(["Stage", "Margin (ps)", "Reason"], rows, [12, 12, 76])

    # layer RC fit, with the committed table's residuals
    plain = read_layer_rc(build / "tech" / "set_layer_rc.tcl")
    routed = read_layer_rc(build / "tech" / "set_layer_rc_routed.tcl")
    lines = [line for line in fit_text.splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    columns = ["layer", "track_use", "r_kohm_per_um", "r_residual_pct", "c_ff_per_um", "c_rms_residual_pct",
               "c_worst_residual_pct", "platform_r", "platform_c", "r_factor", "c_factor"]
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"tech/layer_rc_fit.csv lacks the columns {' '.join(missing)}")
    rows = []
    for row in reader:
        layer = row["layer"]
        if layer not in plain or layer not in routed:
            fail(f"tech/layer_rc_fit.csv has {layer}, which the build's layer RC does not set")
        resistance = to_float(row["r_kohm_per_um"], "tech/layer_rc_fit.csv")
        capacitance = to_float(row["c_ff_per_um"], "tech/layer_rc_fit.csv")
        factors = (to_float(row["r_factor"], "tech/layer_rc_fit.csv"), to_float(row["c_factor"], "tech/layer_rc_fit.csv"))
        for built, wanted in zip(plain[layer] + routed[layer], (resistance, capacitance,
                                                                resistance * factors[0], capacitance * factors[1])):
            if abs(built - wanted) > 1e-4 * abs(wanted):
                fail(f"tech/layer_rc_fit.csv {layer} does not match the build's layer RC, so it is not of this build")
        kit = "none" if not row["platform_r"] else \
            f"{1000 * to_float(row['platform_r'], 'tech/layer_rc_fit.csv'):.1f} / " \
            f"{to_float(row['platform_c'], 'tech/layer_rc_fit.csv'):.4f}"
        rows.append([layer, row["track_use"], f"{1000 * resistance:.2f}", row["r_residual_pct"], f"{capacitance:.4f}",
                     row["c_rms_residual_pct"], row["c_worst_residual_pct"], kit,
                     f"{factors[0]:g} / {factors[1]:g}"])
    if sorted(row[0] for row in rows) != sorted(plain):
        fail("tech/layer_rc_fit.csv and the build's layer RC name different layers")
    fit_table = list_table(["Layer", "Track use", "R (ohm/um)", "R residual (%)", "C (fF/um)",
                            "C residual, rms (%)", "C residual, worst (%)", "Kit R (ohm/um) / C (fF/um)",
                            "Global-route factors R / C"], rows)
    return dont_use_table, cell_table, margin_table, fit_table, margins


# sign-off

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key, kind in (("verdict", str), ("figures", dict), ("checks", dict), ("inputs", dict), ("not_run", list)):
        if not isinstance(report.get(key), kind):
            fail(f"{path} has no {key}")
    return report


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_signoff_inputs(build, report, path, commit, mixed):
    """The sign-off must have read this build's layout and the commit's sources."""
    differing = []
    for name, digest in sorted(report["inputs"].items()):
        if name.startswith("build/"):
            local = build / name[len("build/"):]
            if not local.is_file():
                fail(f"{local}, an input of the sign-off, does not exist")
            if file_digest(local) != digest:
                fail(f"{path} was made from another {name} than the one in {build}")
            continue
        listed = git("ls-tree", "--name-only", commit, "--", name).decode().strip()
        if listed != name or hashlib.sha256(git("show", f"{commit}:{name}")).hexdigest() != digest:
            differing.append(name)
    if differing and not mixed:
        fail(f"the sign-off read {', '.join(differing)} in another state than commit {commit}")
    return differing


def clean_text(text, build):
    """Report text without the absolute folders of the machine that ran it."""
    def local(found):
        word = found.group(0)
        if "/signoff/" in word:
            return f"{build.as_posix()}/signoff/" + word.split("/signoff/", 1)[1]
        return word.rsplit("/", 1)[-1]
    return re.sub(r"(?<![\w.])/[\w./=+-]+", local, text)


def figure(report, key, path):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {key}")
    return value


def check_item(report, check, item, path):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry
    fail(f"{path} has no item {item} in check {check}")


def signoff_tables(build, report, path, differing, note):
    # verdict and checks by status
    statuses = {}
    for name, check in report["checks"].items():
        statuses.setdefault(check.get("status", "missing"), []).append(name)
    if report["not_run"]:
        statuses.setdefault("not run", []).extend(report["not_run"])
    labels = [("pass", "passed"), ("fail", "failed"), ("error", "could not run"), ("open", "open, on the pending list"),
              ("n/a", "not applicable"), ("not run", "not run")]
    unknown = set(statuses) - {status for status, _ in labels}
    if unknown:
        fail(f"{path}: unknown check status {', '.join(sorted(unknown))}")
    rows = [[label, str(len(statuses[status])), ", ".join(statuses[status])]
            for status, label in labels if status in statuses]
    lines = [f"The sign-off of run |run| ended in **SIGNOFF {report['verdict']}**.", ""]
    if note:
        lines += [note, ""]
    if differing:
        lines += ["It read these sources in another state than commit |commit|: "
                  + ", ".join(literal(name) for name in differing) + ".", ""]
    text = "\n".join(lines) + "\n" + list_table(["Checks", "Count", "Names"], rows, [22, 8, 70])

    # items that did not pass
    rows = []
    for name, check in report["checks"].items():
        for item in check.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                words = clean_text(item.get("text", ""), build)
                if item.get("pending"):
                    words += f" (pending: {clean_text(item['pending'], build)})"
                rows.append([name, item.get("name", ""), item.get("status", ""), words])
    if rows:
        text += "\n" + list_table(["Check", "Item", "Status", "Result"], rows, [10, 20, 8, 62])

    # slack by mode and corner
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", path)
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", path)
            rows.append([mode, corner, signed(1000 * setup), signed(1000 * hold)])
    slack = list_table(["Mode", "Corner", "Setup WNS (ps)", "Hold WNS (ps)"], rows)

    # figures
    def value(key, scale=1.0, digits=1, unit=""):
        return f"{scale * figure(report, key, path):,.{digits}f}{unit}"

    rows = [
        ["Die", f"{value('die_width_um', digits=2)} x {value('die_height_um', digits=2)} um, "
                f"{value('die_area_um2', digits=0)} um2"],
        ["Core", f"{value('core_width_um', digits=2)} x {value('core_height_um', digits=2)} um"],
        ["Cells after synthesis", value("synth_cells", digits=0)],
        ["Placed cells, with tree, repair, hold and tap cells", value("placed_cells", digits=0)],
        ["Registers", value("registers", digits=0)],
        ["Cell area, register-file area", f"{value('cell_area_um2')} um2, {value('macro_area_um2')} um2"],
        ["Utilization of the core", f"{value('utilisation_pct')}%"],
        ["Signal wire, vias", f"{value('wire_length_um', 1e-3)} mm, {value('vias', digits=0)}"],
        ["Router and DRC violations", f"{value('router_violations', digits=0)}, {value('drc_violations', digits=0)}"],
        ["Clock latency, clock skew, port skew", f"{value('clock_latency_ns', 1000)} ps, "
                                                 f"{value('clock_skew_ns', 1000)} ps, {value('port_skew_ns', 1000)} ps"],
        ["Sustained rate, two layers per tile (window, whole stream)",
         f"{value('bench_quad_rate_pct')}%, {value('bench_quad_rate_whole_pct')}%"],
        ["Sustained rate, one layer per tile (window, whole stream)",
         f"{value('bench_one_layer_rate_pct')}%, {value('bench_one_layer_whole_rate_pct')}%"],
        ["Line and branch coverage", f"{value('lines_percent')}%, {value('branches_percent')}%"],
    ]
    figures = list_table(["Figure", "Value"], rows, [45, 55])
    return text, slack, figures


def notes_table(build, report):
    """What the sign-off left out or estimated, in the checks that bear on the views."""
    rows = []
    for name in NOTE_CHECKS:
        if name not in report["checks"]:
            fail(f"the sign-off report has no check {name}")
        for note in report["checks"][name].get("notes", []):
            rows.append([name, clean_text(note, build)])
    return list_table(["Check", "Note"], rows, [15, 85])


def arrival_table(report, path):
    """Mean clock arrival at the registers in the routed layout, as the sign-off measured it."""
    rows = []
    for clock in ("clk", "ring_clk"):
        rows.append([literal(clock)] + [f"{1000 * figure(report, f'clock_arrival_{clock}_func_{corner}_ns', path):.1f}"
                                        for corner in CORNERS])
    return list_table(["Clock", "SS (ps)", "TT (ps)", "FF (ps)"], rows)


def power_table(build, report, path, commit):
    """Power on the workload and the static IR drop, with the bump feed of the sign-off's configuration."""
    total = check_item(report, "power", "total", path)["text"]
    found = re.match(r"[0-9.]+ mW on the run (\S+), mode (\w+), corner (\w+)", total)
    if not found:
        fail(f"{path}: unparsed power item '{total}'")
    run, mode, corner = found.groups()
    config = git("show", f"{commit}:signoff/rop.toml").decode()
    try:
        sources = tomllib.loads(config)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"signoff/rop.toml of commit {commit} has no readable [power] sources ({error})")
    bumps = {}
    net = None
    for line in config.splitlines():
        found_net = re.match(r"sources\.(\w+) = \[", line)
        if found_net:
            net = found_net.group(1)
        elif line.strip().startswith("# bump at") and net:
            bumps[net] = bumps.get(net, 0) + 1

    def value(key, scale=1.0, digits=1):
        return f"{scale * figure(report, key, path):,.{digits}f}"

    rows = [
        [f"Power on {literal(run)}, mode {mode}, {corner}", f"{value('power_mw')} mW"],
        ["of it in the register files", f"{value('macro_power_mw')} mW"],
        ["internal, switching, leakage", f"{value('internal_power_mw')}, {value('switching_power_mw')}, "
                                         f"{value('leakage_power_mw', digits=2)} mW"],
        ["clock network", f"{value('clock_power_mw')} mW"],
    ]
    for rail in sorted(sources):
        item = check_item(report, "ir", f"drop/{rail}", path)
        rows.append([f"Static IR drop, {rail}", clean_text(item["text"], build)])
        rows.append([f"Feed of {rail}", f"{len(sources[rail])} points on {', '.join(sorted({point[0] for point in sources[rail]}))} "
                                        f"straps under {bumps.get(rail, 0)} bumps"])
    return list_table(["Figure", "Value"], rows, [40, 60])


def pending_table(commit):
    """Open items as the commit lists them."""
    text = git("show", f"{commit}:signoff/pending").decode()
    rows = []
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r"(\S+)\s+(.+)", line.strip())
        if not found:
            fail(f"signoff/pending of commit {commit}: unparsed line '{line}'")
        rows.append([literal(found.group(1)), found.group(2)])
    if not rows:
        return "Commit |commit| lists no open item.\n"
    return list_table(["Item", "Figure and reason"], rows, [30, 70])


# timing by stage

def stage_tables(build, report_path, report, margins):
    paths = [build / DESIGN / "synth" / "timing_synth.csv"]
    paths += [build / DESIGN / stage / "reports" / f"timing_{stage}.csv" for stage in ("floorplan", "place", "cts")]
    paths += [build / DESIGN / "route" / "reports" / f"timing_{stage}.csv" for stage in ("grt", "route")]
    stages = []
    for path, name in zip(paths, STAGES):
        stage = stage_wns.read_stage(path)
        if stage["name"] != name:
            fail(f"{path} is the table of stage {stage['name']}, expected {name}")
        if stage["margin"] != margins[name]:
            fail(f"{path}: margin {stage['margin']:g} ps, the set-up gives {margins[name]:g} ps")
        stages.append(stage)
    signoff_ns = report.get("figures", {}).get("setup_slack_ns")
    if not isinstance(signoff_ns, (int, float)):
        fail(f"{report_path} has no figure setup_slack_ns")
    signoff = 1000 * signoff_ns

    rows = []
    for stage in stages:
        rows.append([stage["name"], f"{stage['wns']:.1f}", f"{stage['tns']:.1f}", f"{len(stage['endpoints']):,}",
                     signed(stage["wns"] - signoff)])
    rows.append(["sign-off", f"{signoff:.1f}", "", "", "0.0"])
    wns_table = list_table(["Stage", "WNS (ps)", "TNS (ps)", "Endpoints", "WNS - sign-off WNS (ps)"], rows)

    # endpoints that met their margin at global route and fail at sign-off
    failing = {}
    if signoff < 0:
        listed = stage_wns.read_stage(build / DESIGN / "final" / "reports" / "timing_signoff.csv")
        failing = {endpoint: slack for endpoint, slack in listed["endpoints"].items() if slack < 0}
    grt = stages[STAGES.index(stage_wns.PROMISING_STAGE)]
    unknown = [endpoint for endpoint in failing if endpoint not in grt["endpoints"]]
    if unknown:
        fail(f"{len(unknown)} endpoints failing at sign-off are missing from the global-route table, such as {unknown[0]}")
    broken = [endpoint for endpoint in failing if grt["endpoints"][endpoint] >= grt["margin"]]
    wns_table += (f"\nEndpoints that met their margin at global route and fail setup at sign-off: {len(broken)}"
                  + (", since sign-off fails no setup endpoint.\n" if signoff >= 0 else ".\n"))

    # A margin is enough when it covers the slack that the stage lost by sign-off, and too much
    # when it is over twice that loss (a stage that read pessimistic lost nothing). The loss is
    # rounded to the 0.1 ps of the tables first, so that a stage that reads sign-off's own WNS
    # with no margin counts as enough.
    rows = []
    for stage in stages:
        loss = round(stage["wns"] - signoff, 1) + 0.0
        margin = stage["margin"]
        if margin < loss:
            verdict = "too little"
        elif margin > 2 * max(loss, 0.0):
            verdict = "too much"
        else:
            verdict = "enough"
        rows.append([stage["name"], f"{margin:g}", signed(loss), verdict])
    margin_table = list_table(["Stage", "Margin (ps)", "Slack loss by sign-off (ps)", "Margin proved"], rows)
    return wns_table, margin_table


def rc_table(build):
    estimate = rc_correlation.read_table(build / DESIGN / "route" / "reports" / "rc_grt.csv")
    extracted = rc_correlation.read_table(build / DESIGN / "final" / "reports" / "rc_extracted.csv")
    rows = []
    misses = []
    for layer in rc_correlation.LAYERS:
        row = [layer, f"{extracted[layer]['wire_length_um']:,.0f}"]
        for key, scale, label in (("res_ohm", 1e-3, "R"), ("cap_ff", 1.0, "C")):
            error = rc_correlation.error_pct(estimate[layer][key], extracted[layer][key])
            within = abs(error) <= rc_correlation.LIMIT_PCT
            if not within:
                misses.append(f"{layer} {label} {error:+.1f}%")
            row += [f"{scale * estimate[layer][key]:,.1f}", f"{scale * extracted[layer][key]:,.1f}",
                    f"{error:+.1f}" if extracted[layer][key] else "no wire", "yes" if within else "**no**"]
        rows.append(row)
    table = list_table(["Layer", "Routed length (um)", "R global route (kohm)", "R extracted (kohm)", "R error (%)",
                        f"R within {rc_correlation.LIMIT_PCT:g}%", "C global route (fF)", "C extracted (fF)",
                        "C error (%)", f"C within {rc_correlation.LIMIT_PCT:g}%"], rows)
    return table, misses


def read_port_skew(path, limit):
    """Port skew of clk at SS and FF, as a stage's report gives it."""
    skews = {}
    for line in read_text(path).splitlines():
        found = re.fullmatch(r"port_skew_clk_(ss|ff)_ps (-?[0-9.]+) at (\S+) \((\d+) port registers, "
                             r"mean arrival (-?[0-9.]+), limit ([0-9.]+)\)", line.strip())
        if not found:
            fail(f"{path}: unparsed port skew line '{line}'")
        scene, skew, pin, count, _, bound = found.groups()
        if float(bound) != limit:
            fail(f"{path}: limit {bound} ps, expected {limit:g} ps")
        skews[scene] = (float(skew), pin, int(count))
    if set(skews) != {"ss", "ff"}:
        fail(f"{path} does not give the port skew at both SS and FF")
    return skews


def clock_tree_table(build):
    """Insertion, port skew and macro branch of each clock, from the tree stage's summary and the
    port skew of the tree stage's trial route and of the route stage's extraction."""
    path = build / DESIGN / "cts" / "reports" / "cts.txt"
    values = {}
    for line in read_text(path).splitlines():
        if line.startswith("=="):
            break
        if line.startswith("port_skew_") or line.startswith("scan_links "):
            continue
        found = re.fullmatch(r"(\w+) (-?[0-9.]+)(?: \.\. (-?[0-9.]+))?(?: \((\d+) (?:registers|pins)\))?", line.strip())
        if not found:
            fail(f"{path}: unparsed summary line '{line}'")
        key, first, last, count = found.groups()
        values[key] = (float(first), float(last) if last else None, int(count) if count else None)
    trial = read_port_skew(build / DESIGN / "cts" / "reports" / "port_skew_cts.txt", 25)
    routed = read_port_skew(build / DESIGN / "route" / "reports" / "port_skew_route.txt", 40)

    def value(key):
        if key not in values:
            fail(f"{path} has no {key}")
        return values[key]

    def skew(skews, scene):
        figure, _, registers = skews[scene]
        return f"{figure:.1f} ({registers:,} registers)"

    rows = []
    for clock in ("clk", "ring_clk"):
        for scene, corner in (("ss", "SS"), ("ff", "FF")):
            insertion = value(f"insertion_{clock}_{scene}_ps")[0]
            if clock == "clk":
                low, high, _ = value(f"macro_arrival_{scene}_ps")
                branch = f"{low:.1f} to {high:.1f}"
                lead = f"{value(f'macro_lead_{scene}_ps')[0]:.1f}"
                skews = [skew(trial, scene), skew(routed, scene)]
            else:
                branch = lead = ""
                skews = ["not measured", "not measured"]
            rows.append([literal(clock), corner, f"{insertion:.1f}"] + skews + [branch, lead])
    table = list_table(["Clock", "Corner", "Insertion (ps)", "Port skew, trial route (ps)",
                        "Port skew, route extraction (ps)", "Macro clock pins (ps)", "Macro lead (ps)"], rows)
    stages = f"{value('register_tree_delay_stages')[0]:.0f}"
    ring_stages = f"{value('ring_clk_delay_stages')[0]:.0f}"
    low, high, pins = value("macro_pin_slew_tt_ps")
    slew = f"{low:.1f} to {high:.1f} ps at TT over the {pins} macro clock pins"
    return table, stages, ring_stages, slew


def views_table(build):
    folder = build / DESIGN / "views"
    expected = [(f"{DESIGN}.gds", "none", "none"), (f"{DESIGN}.lef", "SS", "func"), (f"{DESIGN}.v", "SS", "func")]
    expected += [(f"{DESIGN}_{corner}.lib", corner, "func") for corner in CORNERS]
    expected += [(f"{DESIGN}_{corner}.spef", corner, "all") for corner in CORNERS]
    expected += [(f"{DESIGN}_{mode}_{corner}.sdc", corner, mode) for mode in ("func", "shift") for corner in CORNERS]
    rows = []
    for name, corner, mode in expected:
        path = folder / name
        if not path.is_file():
            fail(f"{path} does not exist")
        rows.append([literal(name), corner, mode, f"{path.stat().st_size / 1e6:,.2f}",
                     literal(file_digest(path)[:16])])
    return list_table(["File", "Corner", "Mode", "Size (MB)", "SHA-256 (first 16)"], rows)


def pin_table(build):
    """Pins by bus and edge from the final DEF's PINS section."""
    path = build / DESIGN / "final" / f"{DESIGN}.def"
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks its UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    statements = [item for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path}: PINS announces {section.group(1)} pins and holds {len(statements)}")

    groups = {}
    for statement in statements:
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", statement, re.S)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not head or not direction or not use or not shapes or len(places) != 1:
            fail(f"{path}: unparsed pin '{' '.join(statement.split()[:12])}'")
        name = head.group(1)
        px, py, orientation = places[0]
        if orientation != "N":
            fail(f"{path}: pin {name} has orientation {orientation}, only N is read")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus = bus.group(1) if bus else name
        layers = sorted({shape[0] for shape in shapes}, key=lambda layer: int(layer[1:]))
        if use.group(1) in ("POWER", "GROUND"):
            key = (bus, "over the die")
            entry = groups.setdefault(key, dict(direction=direction.group(1).lower(), layers=set(), count=0, span=[]))
            entry["layers"].update(layers)
            entry["count"] += len(shapes)
            continue
        boxes = [(int(px) + int(a), int(py) + int(b), int(px) + int(c), int(py) + int(d)) for _, a, b, c, d in shapes]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        edges = [edge for edge, touches in (("west", left <= x0), ("east", right >= x1), ("north", top >= y1),
                                            ("south", bottom <= y0)) if touches]
        if len(edges) != 1:
            fail(f"{path}: pin {name} touches {len(edges)} die edges")
        edge = edges[0]
        along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
        entry = groups.setdefault((bus, edge), dict(direction=direction.group(1).lower(), layers=set(), count=0, span=[]))
        entry["layers"].update(layers)
        entry["count"] += 1
        entry["span"].append(along / scale)

    order = {"west": 0, "north": 1, "east": 2, "south": 3, "over the die": 4}
    rows = []
    for (bus, edge), entry in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]["span"] or [0]),
                                                                       item[0][0])):
        layers = ", ".join(sorted(entry["layers"], key=lambda layer: int(layer[1:])))
        if entry["span"]:
            low, high = min(entry["span"]), max(entry["span"])
            span = f"{low:.2f}" if high == low else f"{low:.2f} to {high:.2f}"
            count = f"{entry['count']}"
        else:
            span = ""
            count = f"{entry['count']} straps"
        rows.append([literal(bus), entry["direction"], edge, layers, count, span])
    return list_table(["Port", "Direction", "Edge", "Layers", "Pins", "Position (um, y on west and east, x on north)"], rows), \
        sum(1 for statement in statements if "+ USE SIGNAL" in statement)


def sdc_tables(text, where):
    """Clocks and the port budgets by group, from the functional constraints."""
    clocks = {}
    groups = {}
    references = {}
    budgets = {}
    order = []
    for line in text.splitlines():
        line = line.strip()
        found = re.fullmatch(r"create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]", line)
        if found:
            clocks[found.group(1)] = dict(period=to_float(found.group(2), where), port=found.group(3))
            continue
        found = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (?:\[expr \{(\d+) \+ \$margin\}\]|(\d+)) "
                             r"\[get_clocks (\w+)\]", line)
        if found:
            kind, with_margin, plain, clock = found.groups()
            clocks.setdefault(clock, {})[kind] = to_float(with_margin or plain, where)
            continue
        found = re.fullmatch(r"set (\w+) \[get_ports \{([^{}]+)\}\]", line)
        if found:
            groups[found.group(1)] = found.group(2)
            continue
        found = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if found:
            references[found.group(1)] = found.group(2)
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            found = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+)(?: -(max|min))? (\S+) "
                                 r"(?:\$(\w+)|\[get_ports (?:\{([^{}]+)\}|(\w+))\])", line)
            if not found:
                fail(f"{where}: unparsed delay '{line}'")
            direction, reference, bound, delay, variable, listed, single = found.groups()
            ports = listed or single
            if reference not in references:
                fail(f"{where}: '{line}' counts from ${reference}, which names no clock")
            if variable and variable not in groups:
                fail(f"{where}: '{line}' names ${variable}, which is no port group")
            ports = groups[variable] if variable else ports
            key = (ports, direction)
            if key not in budgets:
                budgets[key] = dict(clock=references[reference])
                order.append(key)
            for name in ([bound] if bound else ["max", "min"]):
                budgets[key][name] = to_float(delay, where)
    if not clocks or not budgets:
        fail(f"{where} creates no clock or sets no port delay")

    rows = []
    for name, clock in clocks.items():
        if not {"period", "port", "setup", "hold"} <= set(clock):
            fail(f"{where}: clock {name} lacks its period or its setup and hold uncertainty")
        rows.append([literal(name), literal(clock["port"]), f"{clock['period']:g}", f"{clock['setup']:g}",
                     f"{clock['hold']:g}"])
    clock_table = list_table(["Clock", "Port", "Period (ps)", "Setup uncertainty (ps)", "Hold uncertainty (ps)"], rows)

    rows = []
    for key in order:
        ports, direction = key
        budget = budgets[key]
        if "max" not in budget or "min" not in budget:
            fail(f"{where}: {ports} has no max or no min {direction} delay")
        period = clocks[budget["clock"]]["period"]
        rows.append([literal(ports), direction, literal(budget["clock"]), f"{budget['max']:g}",
                     f"{100 * budget['max'] / period:.0f}", f"{budget['min']:g}"])
    budget_table = list_table(["Ports", "Direction", "Clock", "Max delay (ps)", "Max delay (% of period)",
                               "Min delay (ps)"], rows, [40, 10, 10, 12, 14, 14])
    return clock_table, budget_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"), help="build folder of the run")
    parser.add_argument("--out", type=Path, default=Path("doc/generated"))
    parser.add_argument("--run", required=True, help="name of the run that made the build")
    parser.add_argument("--commit", help="commit of the build (default: git rev-parse --short HEAD)")
    parser.add_argument("--note", help="a sentence on the run, printed under its sign-off verdict")
    parser.add_argument("--mixed-signoff", action="store_true",
                        help="list sign-off inputs that differ from the commit in the tables, instead of failing")
    args = parser.parse_args()

    commit = args.commit or git("rev-parse", "--short", "HEAD").decode().strip()
    commit = git("rev-parse", "--short", f"{commit}^{{commit}}").decode().strip()
    build = args.build
    if not build.is_dir():
        fail(f"{build} is not a folder")
    stamped, checked = check_stamps(build, commit)

    report_path = build / "signoff" / DESIGN / "report.json"
    report = read_report(report_path)
    differing = check_signoff_inputs(build, report, report_path, commit, args.mixed_signoff)

    # The reasons may have been written after the build, so the set-up's lists are compared
    # with the build's in place of the file's stamp.
    settings = read_text(ROOT / "tech" / "settings.toml")
    fit = read_text(ROOT / "tech" / "layer_rc_fit.csv")
    dont_use, cells, tech_margins, layer_fit, margins = tech_tables(build, settings, fit)
    wns, margin_check = stage_tables(build, report_path, report, margins)
    rc, misses = rc_table(build)
    tree, register_stages, ring_stages, macro_slew = clock_tree_table(build)
    pins, signal_pins = pin_table(build)
    clocks, budgets = sdc_tables(repository_file("constraints/func.sdc", stamped), "constraints/func.sdc")
    summary, slack, figures = signoff_tables(build, report, report_path, differing, args.note)

    rc += "\n" + (f"Outside {rc_correlation.LIMIT_PCT:g}% in this run: {', '.join(misses)}.\n" if misses
                  else f"Every layer is within {rc_correlation.LIMIT_PCT:g}% in this run.\n")
    stage_words = "delay stage" if register_stages == "1" else "delay stages"
    tree += (f"\nThe register tree has {register_stages} {stage_words} between the clock port and its root, and "
             f"``ring_clk`` has {ring_stages}. Each macro clock pin is driven by its own clock gate, and the slew there "
             f"is {macro_slew}.\n")
    run = (f".. |run| replace:: {args.run}\n"
           f".. |commit| replace:: {commit}\n"
           f".. |verdict| replace:: SIGNOFF {report['verdict']}\n")

    tables = {
        "run.rst": run,
        "tech_dont_use.rst": dont_use,
        "tech_cells.rst": cells,
        "tech_margins.rst": tech_margins,
        "layer_rc_fit.rst": layer_fit,
        "stage_wns.rst": wns,
        "stage_margins.rst": margin_check,
        "rc_correlation.rst": rc,
        "clock_tree.rst": tree,
        "clock_arrival.rst": arrival_table(report, report_path),
        "notes.rst": notes_table(build, report),
        "views.rst": views_table(build),
        "pins.rst": pins,
        "clocks.rst": clocks,
        "port_budgets.rst": budgets,
        "signoff.rst": summary,
        "slack.rst": slack,
        "figures.rst": figures,
        "power.rst": power_table(build, report, report_path, commit),
        "pending.rst": pending_table(commit),
    }

    header = (f".. Written by scripts/doc_tables.py from {build.as_posix()}/ (run {args.run}, commit {commit}). "
              "Do not edit.\n\n")
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in tables.items():
        (args.out / name).write_text(header + text)
    print(f"doc_tables: {len(tables)} files of run {args.run} (commit {commit}) in {args.out}, "
          f"{checked} stamped sources and {len(report['inputs'])} sign-off inputs checked, {signal_pins} signal pins")


if __name__ == "__main__":
    main()
