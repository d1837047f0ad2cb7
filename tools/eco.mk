# REGISTER CHANGES OF A FUNCTIONAL PATCH
# $(call run_register_changes,FROZEN,PATCHED,FOLDER): eqcheck compares the
# two synthesized netlists register by register, and every point whose next
# state differs goes to FOLDER/points.txt, one INSTANCE:KIND a line. The
# frozen netlist must already hold the patch's new registers.
# The sweep (search: points) decides every compare point and ends with exit 2
# and a verdict that counts the points that differ and those left undecided.
# The list is the verdict's own (the report's points-left reason), and
# passes only when none is left undecided and it names exactly as many
# points as the verdict counts. The sweep calls a register's asynchronous
# control point "clear or preset", which the list writes as "clear", the
# comparison's name for it. The comparison (the default
# search) must then end with exit 1, and each difference that it proves must
# be on the list.
define run_register_changes
	@rm -rf $(3)/sweep $(3)/comparison && mkdir -p $(3)/sweep/in $(3)/comparison/in
	cp $(1) $(3)/sweep/in/frozen.v
	cp $(2) $(3)/sweep/in/patched.v
	cp $(1) $(3)/comparison/in/frozen.v
	cp $(2) $(3)/comparison/in/patched.v
	$(call write_eqcheck_job,tools/eqcheck_sweep.tpl,$(3)/sweep)
	$(call write_eqcheck_job,tools/eqcheck_changes.tpl,$(3)/comparison)
	@cd "$$(realpath $(3)/sweep)" || exit 1; status=0; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' run.log | tail -n 1; \
	  test $$status -eq 2 || { echo "FAIL  register changes in $(3)/sweep: eqcheck exit $$status, expected 2 (points listed)"; exit 1; }
	@cd "$$(realpath $(3)/comparison)" || exit 1; status=0; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' run.log | tail -n 1; \
	  test $$status -eq 1 || { echo "FAIL  register changes in $(3)/comparison: eqcheck exit $$status, expected 1 (differences found)"; exit 1; }
	@python3 -c 'import json, re, sys; \
	  sweep = json.load(open(sys.argv[1])); comparison = json.load(open(sys.argv[2])); \
	  counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", sweep.get("why") or ""); \
	  sys.exit("FAIL  register changes: the sweep gave no count of points, see " + sys.argv[1]) if not counts else None; \
	  differ, open_points = int(counts.group(1)), int(counts.group(2)); \
	  sys.exit(f"FAIL  register changes: {open_points} points not decided") if open_points else None; \
	  reasons = [reason for reason in sweep.get("reasons", []) if reason.get("code") == "points-left"]; \
	  sys.exit("FAIL  register changes: the sweep report has no list of points") if len(reasons) != 1 else None; \
	  objects, named = reasons[0]["objects"], reasons[0]["objects_count"]; \
	  sys.exit(f"FAIL  register changes: the sweep names {len(objects)} of {named} points") if len(objects) != named else None; \
	  kinds = {item.split(" ", 1)[0] for item in objects}; \
	  sys.exit("FAIL  register changes: points neither differ nor hold: " + " ".join(sorted(kinds - {"differs"}))) if kinds - {"differs"} else None; \
	  points = sorted({item.split(" ", 1)[1].replace(":clear or preset", ":clear") for item in objects}); \
	  sys.exit(f"FAIL  register changes: the verdict counts {differ} points and the report names {len(points)}") if len(points) != differ else None; \
	  sys.exit("FAIL  register changes: no difference listed") if not points else None; \
	  proved = {item["candidate"] for item in comparison["comparison"]["differences"]}; \
	  missing = sorted(proved - set(points)); \
	  sys.exit("FAIL  register changes: proved differences off the list: " + " ".join(missing)) if missing else None; \
	  open(sys.argv[3], "w").write("".join(point + "\n" for point in points)); \
	  print(f"register changes: {len(points)} points differ, none undecided, {len(proved)} of them proved by the comparison")' \
	  $(3)/sweep/report.json $(3)/comparison/report.json $(3)/points.txt
endef

# Files of the job above, for the stamp of the stage that runs it.
REGISTER_CHANGES_FILES := tools/eco.mk tools/eqcheck_sweep.tpl tools/eqcheck_changes.tpl
