# After the clock tree: setup and hold repair against the tree's port budgets

repair_after_tree $::env(CNM_SDC_FILE)
