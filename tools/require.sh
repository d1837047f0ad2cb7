for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
  echo "$tool: $("$tool" --version 2>&1 | head -n 1)"
done
