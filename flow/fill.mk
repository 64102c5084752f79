# ============================================================================
# fill.mk : metal and active fill settings
# ============================================================================

# ----------------------------------------------------------------------------
# Space to the block's own shapes
# ----------------------------------------------------------------------------
# In um, by layer. The kit's minimum is 0.42 on Metal1 to Metal5 (MFil.c)
# and 3.0 on TopMetal1 (TM1Fil.c). Fill adds capacitance to the signal wires
# beside it, and less the wider this space is.
FILL_SPACE_Metal1    := 0.42
FILL_SPACE_Metal2    := 0.42
FILL_SPACE_Metal3    := 0.42
FILL_SPACE_Metal4    := 0.42
FILL_SPACE_Metal5    := 0.42
FILL_SPACE_TopMetal1 := 3.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# In um. Metal fill keeps out of the SRAMs and their placement halo, Activ
# and GatPoly fill out of every cell and a margin round each SRAM, and all
# fill out of a clearance round the pins on the die edge and a margin inside
# the die.
FILL_MACROS          := RM_IHPSG13_1P_256x32_c2_bm_bist
FILL_MACRO_HALO      := 20
FILL_MACRO_MARGIN    := 2.0
FILL_PIN_CLEARANCE   := 5.0
FILL_EDGE_MARGIN     := 1.5

# ----------------------------------------------------------------------------
# Clock and setup-critical nets
# ----------------------------------------------------------------------------
# Fill keeps further from the wires of every clock net and of every net with
# less setup slack at the slow corner than FILL_CRITICAL_SLACK (ns), because
# fill at 0.42 um took revision eco2's setup slack below zero. The space is
# kept on the wire's own layer and the adjacent distance on the layers above
# and below it (0 is off), in um and by the layer that is filled. Metal2 is
# held to 0.6 um and Metal3 to the kit's 0.42 um, with no adjacent keep-out:
# with the clock rule's wide wires, 0.8 um took Metal3 to 34.6 % global
# density and 0.6 um to 35.0 %, against the kit's 35 %.
FILL_CRITICAL_SLACK           := 0.6

FILL_KEEPOUT_SPACE_Metal1     := 2.0
FILL_KEEPOUT_SPACE_Metal2     := 0.6
FILL_KEEPOUT_SPACE_Metal3     := 0.42
FILL_KEEPOUT_SPACE_Metal4     := 2.0
FILL_KEEPOUT_SPACE_Metal5     := 2.0

FILL_KEEPOUT_ADJACENT_Metal1  := 1.0
FILL_KEEPOUT_ADJACENT_Metal2  := 0
FILL_KEEPOUT_ADJACENT_Metal3  := 0
FILL_KEEPOUT_ADJACENT_Metal4  := 0.5
FILL_KEEPOUT_ADJACENT_Metal5  := 1.0

FILL_TECH_LEF                  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# ----------------------------------------------------------------------------
# Rows and run
# ----------------------------------------------------------------------------
FILL_ROW_HEIGHT      := 3.78
FILL_THREADS         := 4

FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL = python3 flow/fill.py --top $(TOP) --layers $(FILL_LAYERS) \
         $(foreach layer,$(filter Metal% TopMetal%,$(FILL_LAYERS)),--space $(layer)=$(FILL_SPACE_$(layer))) \
         --macros $(FILL_MACROS) --macro-halo $(FILL_MACRO_HALO) --macro-margin $(FILL_MACRO_MARGIN) \
         --pin-clearance $(FILL_PIN_CLEARANCE) --edge-margin $(FILL_EDGE_MARGIN) \
         --row-height $(FILL_ROW_HEIGHT) --threads $(FILL_THREADS) --tech-lef $(FILL_TECH_LEF) \
         $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5,--keepout-space $(layer)=$(FILL_KEEPOUT_SPACE_$(layer)) \
                                                            --keepout-adjacent $(layer)=$(FILL_KEEPOUT_ADJACENT_$(layer)))
FILL_INPUTS = flow/fill.py flow/fill.mk
