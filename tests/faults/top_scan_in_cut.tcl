# Cut lane 0's first scan input from its port
[[[ord::get_db_block] findInst u_lane0] findITerm "scan_in\[0\]"] disconnect
