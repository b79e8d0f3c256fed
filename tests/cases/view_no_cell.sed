# The view's cell named gibbon_toe_block.
s/^  cell ("gibbon_toe") {$/  cell ("gibbon_toe_block") {/
