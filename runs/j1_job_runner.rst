Run j1: the sign-off job runner on a killed, a timed-out and a silent run
=========================================================================

The job runner of ``make signoff`` (``scripts/signoff_jobs.py``) is a build
script, so its test is no longer a step of ``make ci`` and the Makefile no
longer holds the target. This record keeps the one run of that test as the
evidence that the runner fails the target on a run with no verdict.

It ran ``make signoff-jobs-selftest`` in the working tree of commit
c1a3912, the last commit that held the target. The target started four
stand-in runs, two at once, with a time-out of 3 s:

============ ======================================= =====================
run          command                                 expected
============ ======================================= =====================
verdict      ``echo 'SIGNOFF PASS case'``            passes
killed       ``kill -9 $$``                          fails, killed
slow         ``sleep 30``                            fails, timed out
silent       ``true``                                fails, no verdict
============ ======================================= =====================

The runner exited non-zero, and its last lines named each failed run and
the reason (``runs/j1/runner.log``, copied from the run's output)::

   signoff_jobs: FAIL killed: killed by signal 9 (SIGKILL), as the kernel's out-of-memory killer does (log build/signoff_jobs_selftest/killed.log)
   signoff_jobs: FAIL slow: timed out (log build/signoff_jobs_selftest/slow.log)
   signoff_jobs: FAIL silent: exit status 0, and no verdict line (log build/signoff_jobs_selftest/silent.log)
   signoff_jobs: PASS selftest: the killed, timed-out and silent runs failed, the run with a verdict passed

The run with a verdict did not fail. The target that ran it, as it stood
at c1a3912, is kept below, so that the test can be repeated by hand::

   # The job runner must fail on a run that is killed, times out or ends with
   # no verdict, and pass a run with one
   SIGNOFF_JOBS_SELFTEST_DIR ?= $(dir $(BUILD))signoff_jobs_selftest
   
   signoff-jobs-selftest:
   	@rm -rf $(SIGNOFF_JOBS_SELFTEST_DIR); mkdir -p $(SIGNOFF_JOBS_SELFTEST_DIR)
   	@if python3 scripts/signoff_jobs.py --jobs 2 --timeout 3 --interval 0.2 \
   	  "verdict=$(SIGNOFF_JOBS_SELFTEST_DIR)/verdict.log=echo 'SIGNOFF PASS case'" \
   	  "killed=$(SIGNOFF_JOBS_SELFTEST_DIR)/killed.log=kill -9 \$$\$$" \
   	  "slow=$(SIGNOFF_JOBS_SELFTEST_DIR)/slow.log=sleep 30" \
   	  "silent=$(SIGNOFF_JOBS_SELFTEST_DIR)/silent.log=true" > $(SIGNOFF_JOBS_SELFTEST_DIR)/runner.log 2>&1; then \
   	  cat $(SIGNOFF_JOBS_SELFTEST_DIR)/runner.log; echo "signoff_jobs: FAIL selftest: runs without a verdict passed"; exit 1; fi
   	@log=$(SIGNOFF_JOBS_SELFTEST_DIR)/runner.log; \
   	grep -q '^signoff_jobs: FAIL killed: killed by signal 9' $$log && grep -q '^signoff_jobs: FAIL slow: timed out' $$log \
   	  && grep -q '^signoff_jobs: FAIL silent: exit status 0, and no verdict line' $$log && ! grep -q 'FAIL verdict' $$log \
   	  || { cat $$log; echo "signoff_jobs: FAIL selftest: not the three failures expected"; exit 1; }; \
   	grep '^signoff_jobs: FAIL' $$log; echo "signoff_jobs: PASS selftest: the killed, timed-out and silent runs failed, the run with a verdict passed"
   
