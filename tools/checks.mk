# COMMANDS OF THE PROJECT'S OWN CHECKS
# Four threads a run. A run that passes the time limit is ended and, having
# no result line, fails.
CHECK_THREADS := 4
CHECK_TIME_LIMIT := 1800

# Four states from X, with the kit's cell models and no timing
CHECK_SIM_CMD = poppy sim --threads $(CHECK_THREADS) -nospecify
CHECK_LAYOUT_CMD = laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit

# $(call check_simulate,TOP,FILES,PLUSARGS,LOG)
define check_simulate
	timeout $(CHECK_TIME_LIMIT) $(CHECK_SIM_CMD) $(2) --top $(1) $(3) > $(4) 2>&1; echo $$? > $(4).status
endef

# $(call check_layout,SCRIPT,SETTINGS,LOG)
define check_layout
	$(2) timeout $(CHECK_TIME_LIMIT) $(CHECK_LAYOUT_CMD) $(1) > $(3) 2>&1; echo $$? > $(3).status
endef
