# Layout picture from a DEF

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeram_256x128")]

# Read the DEF with abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# Draw the picture
print("layout picture: writing", os.environ["PICTURE_PNG"])
view.save_image(os.environ["PICTURE_PNG"], 560, 760)
