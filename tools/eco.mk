# REGISTER CHANGES OF A FUNCTIONAL PATCH
# $(call run_register_changes,FROZEN,PATCHED,FOLDER): eqcheck compares the
# two synthesized netlists register by register, and every point whose next
# state differs goes to FOLDER/points.txt, one INSTANCE:KIND a line. The
# frozen netlist must already hold the patch's new registers. Only a
# finished comparison with differences passes: exit 0 would mean that the
# patch changes nothing, and exit 2 or more that the comparison did not end.
define run_register_changes
	@rm -rf $(3)/in && mkdir -p $(3)/in
	cp $(1) $(3)/in/frozen.v
	cp $(2) $(3)/in/patched.v
	$(call write_eqcheck_job,tools/eqcheck_changes.tpl,$(3))
	@cd "$$(realpath $(3))" || exit 1; status=0; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' run.log | tail -n 1; \
	  test $$status -eq 1 || { echo "FAIL  register changes in $(3): eqcheck exit $$status, expected 1 (differences found)"; exit 1; }
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); comparison = report["comparison"]; \
	  sys.exit("FAIL  register changes: the list of differences is cut short") if comparison["differences_truncated"] else None; \
	  points = sorted({item["candidate"] for item in comparison["differences"]}); \
	  sys.exit("FAIL  register changes: no difference listed") if not points else None; \
	  open(sys.argv[2], "w").write("".join(point + "\n" for point in points)); \
	  print(f"register changes: {len(points)} points differ")' $(3)/report.json $(3)/points.txt
endef

# Files of the job above, for the stamp of the stage that runs it.
REGISTER_CHANGES_FILES := tools/eco.mk tools/eqcheck_changes.tpl
