# Cromarty-HARQ place-and-route settings

# Repair priced area high against period and stopped with a third of the
# core free; the block has the room, so let repair spend it on slack
set_opt_config -area_per_period 20

# More rounds of optimization in each repair
set_opt_config -effort high
