# Supply pins of new cells

# Repair and legalization add cells after the grid was built, so tie their supply pins to the rails again
global_connect
