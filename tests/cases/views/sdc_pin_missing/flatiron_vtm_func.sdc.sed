s|bist_mode\*/Q}|bist_mode*/QN}|
