# fill, decap first where there is room
set fill_order [concat $decap_cells $fill_cells]
