# The top has no change pending. An ECO round reads the routed database with
# the sign-off parasitics of each corner, makes its edits, legalizes only the
# new and resized cells, and reroutes the nets whose pins moved.
