# LATE ECO
# The return logic goes into the front channel beside the flood table,
# between the flood macro's row and the result pins (left:176-232), where
# the result register stands.
set eco_box {0.432 168.0 12.4 240.0}

# New cells may move this far (um) from their first place while they are
# legalized among the locked ones.
set eco_displacement 20
