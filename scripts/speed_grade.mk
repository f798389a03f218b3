# SPEED GRADE
# Figures for the 10 ns sample clock on a finished build, no pass or fail.
# SPEED_GRADE_BUILD names the build folder to measure, build/ by default.
SPEED_GRADE_BUILD ?= build
SPEED_GRADE_PERIODS ?= 10.0 12.5
SPEED_GRADE_VIEWS ?= top partition flat
WIDTH_SESSIONS = $(foreach view,$(SPEED_GRADE_VIEWS),$(foreach corner,slow fast,$(foreach period,$(SPEED_GRADE_PERIODS),$(view)-$(corner)-$(period))))
WIDTH_TARGETS = $(addprefix speed-grade-widths-,$(WIDTH_SESSIONS))

.PHONY: speed-grade speed-grade-bench speed-grade-widths speed-grade-placement $(WIDTH_TARGETS)
speed-grade: speed-grade-bench speed-grade-widths speed-grade-placement

speed-grade-bench:
	SPEED_GRADE_BUILD=$(SPEED_GRADE_BUILD) scripts/speed_grade_bench.sh

# The flat view links netlists without LEF, so it runs in sta.
$(WIDTH_TARGETS): speed-grade-widths-%:
	mkdir -p build/speed_grade/widths
	SPEED_GRADE_VIEW=$(word 1,$(subst -, ,$*)) SPEED_GRADE_CORNER=$(word 2,$(subst -, ,$*)) \
	  SPEED_GRADE_PERIOD=$(word 3,$(subst -, ,$*)) SPEED_GRADE_BUILD=$(SPEED_GRADE_BUILD) \
	  $(if $(filter flat-%,$*),sta -no_splash,openroad -no_init) -threads 1 -exit \
	  scripts/speed_grade_widths.tcl > build/speed_grade/widths/$*.log 2>&1

speed-grade-widths: $(WIDTH_TARGETS)
	scripts/speed_grade_summary.py $(foreach session,$(WIDTH_SESSIONS),build/speed_grade/widths/$(subst -,_,$(session)).tsv) \
	  > build/speed_grade/widths.txt
	cat build/speed_grade/widths.txt

speed-grade-placement:
	mkdir -p build/speed_grade/placement
	SPEED_GRADE_BUILD=$(SPEED_GRADE_BUILD) SPEED_GRADE_PERIOD=10.0 openroad -python -no_init -threads 1 \
	  scripts/speed_grade_placement.py > build/speed_grade/placement/placement.log 2>&1
	cp build/speed_grade/placement/tracker-placement.png runs/tracker-placement.png
