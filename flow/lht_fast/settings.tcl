# Talakmau-LHT 1 GHz grade settings

# Let setup repair use every move, threshold swaps and rebuilt logic among them
set setup_repair_moves {}
