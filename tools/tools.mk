GATESYN ?= gatesyn
LAYPNR ?= laypnr

SYNTHESIZE = $(GATESYN) tools/synth.tcl
RUN_LAYOUT = $(LAYPNR) -exit
PROVE_EQUAL = tools/eqcheck.sh

# options of the router's own that the layout scripts take from here
export LAYOUT_HOOKS := tools/hooks

# logic cells of the synthesis report, without buffers and ties
COUNT_CELLS = awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ { cells += $$1 } \
    $$3 ~ /^sg13g2_/ { cell_area += $$2 } /^registers / { registers = $$2 } /Chip area for module/ { area = $$NF } \
    END { printf "logic cells %d, registers %d, cell area %.0f um2, area with macros %.0f um2\n", \
        cells, registers, cell_area, area }'
