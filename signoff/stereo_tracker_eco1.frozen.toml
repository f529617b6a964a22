[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
