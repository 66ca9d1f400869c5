import pya

# The stream-out puts port shapes on the pin datatype (16) alone. They are
# copied to the drawing datatype (20), or a wire from outside can end short
# of the metal that the decks see.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Only what the drawing layer lacks is added, so a second run changes nothing.
copied = 0
for name, number in METALS.items():
    source = layout.find_layer(number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(number, DRAWING_DATATYPE)
    pins = pya.Region(top.shapes(source))
    missing = pins - pya.Region(top.shapes(target))
    top.shapes(target).insert(missing)
    copied += pins.count()

if copied == 0:
    raise RuntimeError(f"no pin shapes on datatype {PIN_DATATYPE} in {gds}")
layout.write(gds)
print(f"{copied} pin shapes on datatype {DRAWING_DATATYPE}")
