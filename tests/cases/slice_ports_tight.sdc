source constraints/zcull_slice_func.sdc

# a budget for the top's side of each slice port that leaves the slice less than its paths take
set budget 560
