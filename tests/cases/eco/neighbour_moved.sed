# expect: routed by the patch; also scan_en
# A net that the patch does not name, routed elsewhere
/^    - scan_en ( PIN scan_en )/,/;$/ s/ROUTED met\([0-9]\) ( \([0-9]*\) /ROUTED met\1 ( 9\2 /
