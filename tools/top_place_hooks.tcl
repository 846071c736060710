# laypnr settings for the top's placement stage, sourced by it through PLACE_HOOKS

# setup repair at placement otherwise sizes the whole top for a few late tracker paths (11,739 cells for one
# endpoint 37 ps late at 1.0 GHz); the repairs after the clock tree close them
lappend place_repair_options -few_cells
