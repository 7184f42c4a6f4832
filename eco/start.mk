# ==============================================================================
# start.mk: release 1.1's routed layouts, rebuilt and checked
# ==============================================================================

# A change in metal starts from the layouts that went to the chip. They are
# rebuilt from the release's own commit, taken from this repository's history,
# at the thread count of the release run, and each database must match the
# checksums of that run's build.
START_COMMIT  = 2ce5bc6b78afcaf9c2406cc59c99b8b075b7a906
START_RELEASE = release 1.1
START_RECORD  = f02
START_THREADS = 3
START_JOBS   ?= 2
START_SUMS   ?= eco/release-1.1.sha256
START        ?= $(BUILD)/start
START_SOURCE  = $(START)/source
START_STAMPS  = $(START)/stamps
START_CHECKED = $(START_STAMPS)/start_checked.sha
START_TARGETS = final-cbank final-flist final-top final-cbank-final final-flist-final final-top-final

START_FILES   = $(addprefix $(START)/,$(if $(wildcard $(START_SUMS)),$(shell sed -n 's/^[0-9a-f]\{64\}  //p' $(START_SUMS))))
START_MISSING = $(filter-out $(wildcard $(START_FILES)),$(START_FILES))

# ------------------------------------------------------------------------------
# Rebuild
# ------------------------------------------------------------------------------

# The build is redone when the commit, the thread count or the levels change,
# or when a checked file is missing. The release's own make then redoes only
# the stages whose stamps changed.
$(START_STAMPS)/start_build.sha: FORCE
	$(call content_stamp,$(START_COMMIT) FLOW_THREADS=$(START_THREADS) $(START_TARGETS))

$(START_STAMPS)/start_built: $(START_STAMPS)/start_build.sha $(if $(START_MISSING),FORCE)
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || { \
	  echo "start: commit $(START_COMMIT) of $(START_RELEASE) is not in this repository's history"; \
	  echo "start: a shallow clone lacks it, and git fetch --unshallow brings it"; exit 1; }
	rm -rf $(START_SOURCE) && mkdir -p $(START_SOURCE)
	git archive $(START_COMMIT) | tar -x -C $(START_SOURCE)
	$(MAKE) -C $(START_SOURCE) -j$(START_JOBS) --no-print-directory BUILD=$(abspath $(START)) \
	  FLOW_THREADS=$(START_THREADS) $(START_TARGETS) > $(START)/build.log 2>&1 \
	  || { tail -30 $(START)/build.log; echo "start: the build of $(START_RELEASE) failed, see $(START)/build.log"; exit 1; }
	touch $@

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every use checks the databases again, so that a start altered after its
# build fails. The stamp is rewritten only when the checksums change.
$(START_CHECKED): $(START_STAMPS)/start_built $(START_SUMS) scripts/layout_checksums.py FORCE
	@python3 scripts/layout_checksums.py check --build $(START) --commit $(START_COMMIT) $(START_SUMS) \
	  || { rm -f $@; echo "start: the layouts in $(START) are not those of $(START_RELEASE)"; exit 1; }
	$(call content_stamp,$(START_COMMIT))

.PHONY: start
start: $(START_CHECKED)

# The checksums are written once from the build folder of the release run,
# given as RELEASE_BUILD.
.PHONY: start-checksums
start-checksums:
	@test -n "$(RELEASE_BUILD)" || { echo "start-checksums: RELEASE_BUILD must name the build folder of run record $(START_RECORD)"; exit 1; }
	python3 scripts/layout_checksums.py write --build $(RELEASE_BUILD) --commit $(START_COMMIT) \
	  --release '$(START_RELEASE)' --record $(START_RECORD) --output $(START_SUMS)
