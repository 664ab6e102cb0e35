# ----------------------------------------------------------------------------
# bench.mk               Tile testbench runs under Verilator
# ----------------------------------------------------------------------------

BENCH_BUILD   ?= build/tb
BENCH_DESIGN  ?= designs/tile.json
BENCH_CONFIG  ?= signoff/tile.toml
BENCH_JOBS    ?= 4
BENCH_TIMEOUT ?= 300

BENCH_OBJ    = $(BENCH_BUILD)/obj
BENCH_BINARY = $(BENCH_OBJ)/bench
BENCH_LOGS   = $(BENCH_BUILD)/runs

# Fields of design.json. Macro models come from the sign-off configuration.
define BENCH_FIELDS
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
field = sys.argv[2]
if field == "sources":
    print(" ".join(design["files"] + bench["files"]))
elif field == "models":
    import tomllib
    config = tomllib.load(open(sys.argv[3], "rb"))
    print(" ".join(path for macro in config.get("macro", []) for path in macro.get("model", [])))
elif field == "include":
    print(" ".join("-I" + path for path in design.get("inc", []) + bench.get("inc", [])))
elif field == "defines":
    print(" ".join("-D" + item for item in design.get("defines", []) + bench.get("defines", [])))
elif field == "top":
    print(bench["top"])
elif field == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif field == "kit":
    # the RTL's kit cells, copied from the platform models at build time
    import glob, os, re
    sources = " ".join(open(path).read() for path in design["files"])
    cells = set(re.findall(r"\b(\w+_ASAP7_75t_[RLS])\b", sources))
    blocks = {}
    for path in sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/*.v"))):
        for kind, name, body in re.findall(r"^((?:module|primitive)) (\w+)(.*?^end(?:module|primitive))",
                                           open(path).read(), re.S | re.M):
            if name not in blocks and (kind == "primitive" or name in cells):
                blocks[name] = kind + " " + name + body
    missing = cells - set(blocks)
    if missing:
        sys.exit("kit cells without a model: " + " ".join(sorted(missing)))
    with open(sys.argv[3], "w") as handle:
        handle.write("// run-time copy of the ASAP7 cell models that the RTL instantiates\n")
        for name in sorted(blocks):
            handle.write(blocks[name] + "\n\n")
    print(sys.argv[3])
endef
export BENCH_FIELDS

# Each run starts from the project's root with the first clock's period
# appended last. A run passes when its last line is BENCH PASS and no line
# before it reports a failure. A failing run listed in tb/pending is shown as
# open and does not fail the target.
define BENCH_RUNNER
import json, os, subprocess, sys, time
design = json.load(open(os.environ["BENCH_DESIGN"]))
period = design["clocks"][0]["period_ns"]
logs = os.environ["BENCH_LOGS"]
os.makedirs(logs, exist_ok=True)

pending = set()
if os.path.exists("tb/pending"):
    for row in open("tb/pending"):
        key = row.split()[0] if row.strip() else ""
        if key.startswith("tile:bench:"):
            pending.add(key[len("tile:bench:"):])

failed = []
total = 0.0
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(item.lstrip("+") for item in plusargs.split())
    command = [os.environ["BENCH_BINARY"]] + plusargs.split() + ["+period_ns=%s" % period]
    log_path = os.path.join(logs, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=float(os.environ["BENCH_TIMEOUT"])).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    elapsed = time.time() - start
    total += elapsed
    lines = [line.rstrip() for line in open(log_path, errors="replace") if line.strip()]
    text = [line for line in lines if not line.startswith("- ")]
    bad = [line for line in text if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    passed = code == 0 and not bad and text and text[-1] == "BENCH PASS"
    figures = " ".join(line.split(None, 1)[1] for line in text if line.startswith("FIGURE "))
    verdict = "pass" if passed else ("open (tb/pending)" if name in pending else "FAIL")
    print("%-36s %6.1f s  %-18s %s" % (name, elapsed, verdict, figures))
    if not passed:
        for line in (bad or text[-3:])[:3]:
            print("    " + line)
        if name not in pending:
            failed.append(name)
    elif name in pending:
        print("    passes, so its tb/pending row can go")
print("%d runs, %.1f s in all" % (len(design["bench"]["plusargs"]), total))
sys.exit(1 if failed else 0)
endef
export BENCH_RUNNER

BENCH_SOURCES = $(if $(wildcard $(BENCH_DESIGN)),$(shell python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) sources)) \
                $(if $(wildcard $(BENCH_CONFIG)),$(shell python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) models $(BENCH_CONFIG)))

.PHONY: bench bench-build

bench: bench-build
	BENCH_DESIGN=$(BENCH_DESIGN) BENCH_BINARY=$(BENCH_BINARY) BENCH_LOGS=$(BENCH_LOGS) \
	    BENCH_TIMEOUT=$(BENCH_TIMEOUT) python3 -c "$$BENCH_RUNNER"

bench-build:
	@test -f $(BENCH_DESIGN) || { echo "bench: $(BENCH_DESIGN) is missing"; exit 1; }
	@test -f $(BENCH_CONFIG) || { echo "bench: $(BENCH_CONFIG) is missing"; exit 1; }
	@$(MAKE) --no-print-directory $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_DESIGN) $(BENCH_CONFIG) $(BENCH_SOURCES) flow/bench.mk
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --build-jobs $(BENCH_JOBS) \
	    --timescale $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) timescale) \
	    --top-module $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) top) \
	    $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) include) \
	    $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) defines) \
	    -Mdir $(BENCH_OBJ) -o bench \
	    $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) models $(BENCH_CONFIG)) \
	    $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) sources) \
	    $$(python3 -c "$$BENCH_FIELDS" $(BENCH_DESIGN) kit $(BENCH_BUILD)/kit_cells.v) \
	    > $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }
