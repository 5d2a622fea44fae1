# Layout tool options for the B0 stages

# Change only the cells of failing paths in B0's setup repairs. By default
# laypnr's setup repair sizes every cell together before detailed routing,
# mostly on paths that met, which grows B0's cell area against A0's.
B0_SETUP_OPTIONS := -few_cells
export B0_SETUP_OPTIONS
