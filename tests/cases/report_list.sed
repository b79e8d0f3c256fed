# The report wrapped in a list.
1s/^/[/
$s/$/]/
